# Scan clock balance of the top
#
# In shift, scan_clk reaches every register through a clock mux: u_core_clock_mux for the core, u_pclk_mux for the
# APB bridge and one mux for each port's PCS receive and transmit clocks. The core's branch runs through the long
# core tree and the regional gates, the other branches through short trees. Placement's repair had also buffered
# scan_clk as a data net, since the functional constraints have no scan clock, so that its far muxes saw the clock
# 500 ps after its near ones. Without a balance, shift had hold misses of up to 600 ps at the slow corner between the
# branches: the APB bridge into the core registers, the PCS FIFOs into the ports' core logic, and the PCS outputs
# against the core's mean arrival, which the tester's budget counts from.
#
# This stage
# - builds scan_clk again as a clock tree to the muxes' scan inputs, in place of placement's buffers, and
# - lengthens each branch's scan input with buffers until the registers behind it arrive with the core registers
#   they meet: the APB registers at the mean arrival of the top's core registers, and a port's PCS registers at that
#   port's core registers. A port's registers arrive at the top's arrival at its clock pin plus the port's own tree,
#   the mean latency of each clock in the routed port's final report at the slow corner.
# The functional clocks pass none of these cells: each mux selects its scan input only under test_mode.
#
# It also moves each port's core_clk_aon pin ahead in the core tree. The tree builder takes the port's clock pins
# for registers, so it balanced core_clk_aon with the top's own registers, while core_clk comes straight from its
# region's gate. The port's always-on registers then ran about 60 ps behind its gated ones, and flat timing missed
# hold inside the ports by 5.6 ps at FF (run 13), where the port had been closed with both pins in step.

source flow/corners.tcl
read_db $build/cts/$level.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$level.shift.sdc
estimate_parasitics -placement

# rebuild the scan clock's distribution as a tree
# Placement's buffers on scan_clk, all of them between the port and the muxes' scan inputs (B1 of each AO22), are
# taken out, and the net is built again as a clock tree from SLVT buffers.
set scan_net [[$block findBTerm scan_clk] getNet]
set frontier [list $scan_net]
set buffers {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] ne "B1" || ![string match AO22* [[$inst getMaster] getName]]} {
        error "shift_balance: scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName], not a clock mux's scan input"
      }
    }
  }
  set frontier $next
}
if {[llength $buffers]} { remove_buffers {*}[lmap name $buffers { get_cells $name }] }
set loads [llength [$scan_net getITerms]]
puts "shift_balance: [llength $buffers] buffers taken off scan_clk, which now drives $loads scan inputs"
# The tree builder sizes every cell of the network it times, down to the registers; all cells that stand are held as
# they are while it builds, and those that were free before are freed again.
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
clock_tree_synthesis -clk_nets [get_nets scan_clk] -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL -no_insertion_delay -no_gate_clones
foreach inst $held { $inst setDoNotTouch 0 }
estimate_parasitics -placement

# The branches are lengthened with the tree's own SLVT buffers rather than delay cells, whose delay grows unlike the
# tree's from the fast to the slow corner: a branch balanced with delay cells at the slow corner ran 130 ps late at
# the fast one.
set delay_cell BUFx2_ASAP7_75t_SL
set leg_driver BUFx4_ASAP7_75t_SL
set report [open $reports/shift_balance_legs.rpt w]

# the late rising arrival at a pin, in ps
# The pin's late arrival is the slow corner's; its early one is the fast corner's, so it is left out.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    error "shift_balance: [get_full_name $pin] has no scan clock arrival"
  }
  return $late
}
proc mean {values} {
  if {![llength $values]} { error "shift_balance: no arrivals to average" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins behind some pins, through buffers and clock gates
proc registers_behind {pins} {
  set registers {}
  set frontier $pins
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} {
        if {[dict exists $seen [get_full_name $cell]]} continue
        dict set seen [get_full_name $cell] 1
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $pin is_register_clock] && ![get_property $cell is_macro]} {
        lappend registers $pin
      }
    }
    set frontier $next
  }
  return $registers
}

# the port's own tree for each clock: the mean of min and max rising latency in its final report
proc port_latencies {file} {
  set latencies {}
  set handle [open $file r]
  set clock ""
  set rising 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} { set rising 0; continue }
    if {[string match "rise -> rise*" $line]} { set rising 1; continue }
    if {[string match "fall -> fall*" $line]} { set rising 0; continue }
    if {$rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> low high]} {
      dict set latencies $clock [expr {($low + $high) / 2.0}]
    }
  }
  close $handle
  foreach clock {core_clk core_clk_aon pcs_rx_clk pcs_tx_clk} {
    if {![dict exists $latencies $clock]} { error "shift_balance: $file gives no latency of $clock" }
  }
  return $latencies
}
set port_tree [port_latencies $::env(FLOW_PORT_REPORTS)/final_latency_slow.rpt]
puts $report "port trees (ps): [join [lmap {clock value} $port_tree { format "%s %.1f" $clock $value }] {, }]"

# the copies of one mux (the tree builder may have split it), by the name of the first
proc mux_copies {name} {
  set flat [string map {. _ \\ "" \[ "" \] ""} $name]
  set copies [get_cells -quiet $name]
  foreach cell [get_cells -quiet "clone_*_$flat"] { lappend copies $cell }
  if {![llength $copies]} { error "shift_balance: no mux $name" }
  return $copies
}

# lengthen one leg until the registers behind it arrive at the target
# A leg more than 15 ps short, about half the delay of its first buffer, gets a buffer that drives the leg's pins,
# so that the delay cells each drive one short wire; then a delay cell at a time goes in ahead of it while what
# MEASURE returns stays more than half a cell's delay short of the target. MEASURE is a script that gives the arrival of the leg's registers, or of the pin that leads to them.
proc balance {label pins measure target} {
  global delay_cell leg_driver report
  set start [uplevel #0 $measure]
  set added 0
  set step 15.0
  if {$start + 15.0 < $target} {
    set cell [insert_buffer -buffer_cell $leg_driver -load_pins $pins -load_pins_on_diff_nets \
      -buffer_name shift_balance -net_name shift_balance_net]
    set pins [list [get_full_name [get_pins [get_full_name $cell]/A]]]
    estimate_parasitics -placement
    incr added
    while {$added < 80} {
      set now [uplevel #0 $measure]
      if {$now + $step / 2.0 >= $target} break
      set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name shift_balance \
        -net_name shift_balance_net]
      set pins [list [get_full_name [get_pins [get_full_name $cell]/A]]]
      estimate_parasitics -placement
      set step [expr {max([uplevel #0 $measure] - $now, 1.0)}]
      incr added
    }
  }
  set end [uplevel #0 $measure]
  puts $report [format "%-12s cells %2d  arrival %6.1f -> %6.1f ps, target %6.1f ps" $label $added $start $end $target]
  return [expr {$end - $target}]
}

proc mean_arrival {pins} { mean [lmap pin $pins { arrival $pin }] }
proc scan_inputs {copies} { lmap cell $copies { get_full_name [get_pins [get_full_name $cell]/B1] } }

# drive each port's always-on pin from the net that feeds its region's gate
# The pin is then lengthened until it arrives the difference of the port's two trees after core_clk, so that the
# port's always-on and gated registers arrive together. A leaf buffer left without a load goes, with its own
# driver if that is left without one too.
proc gate_feed {port} {
  set block [ord::get_db_block]
  set net [[[$block findInst u_port$port] findITerm core_clk] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "shift_balance: u_port$port/core_clk has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [[$driver findITerm CLK] getNet] }
    if {![string match BUF* $master]} { error "shift_balance: u_port$port/core_clk is driven by $master" }
    set net [[$driver findITerm A] getNet]
  }
}
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
proc aon_target {port} {
  global port_tree
  return [expr {[arrival [get_pins u_port$port/core_clk]] + [dict get $port_tree core_clk] \
    - [dict get $port_tree core_clk_aon]}]
}
set block [ord::get_db_block]
for {set port 0} {$port < 8} {incr port} {
  set pin [[$block findInst u_port$port] findITerm core_clk_aon]
  set before [arrival [get_pins u_port$port/core_clk_aon]]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [gate_feed $port]
  drop_unloaded $old
  estimate_parasitics -placement
  puts $report [format "port%d aon      leaf arrival %6.1f ps, target %6.1f ps" $port $before [aon_target $port]]
  balance "port$port aon" [list u_port$port/core_clk_aon] [list arrival [get_pins u_port$port/core_clk_aon]] \
    [aon_target $port]
}

# the registers behind each mux
set core_copies [mux_copies u_core_clock_mux.u_mux]
set core_registers [registers_behind [get_pins -of_objects $core_copies -filter "direction == output"]]
set pclk_copies [mux_copies u_pclk_mux.u_mux]
set pclk_registers [registers_behind [get_pins -of_objects $pclk_copies -filter "direction == output"]]
puts $report [format "core registers %d, pclk registers %d" [llength $core_registers] [llength $pclk_registers]]

# the target of each leg, from the core's arrival now
# A PCS pin is at its target when the port's PCS registers arrive with the port's core registers.
proc pcs_target {port clock} {
  global port_tree
  return [expr {[arrival [get_pins u_port$port/core_clk]] + [dict get $port_tree core_clk] \
    - [dict get $port_tree $clock]}]
}
proc excess {} {
  global core_registers pclk_registers
  set worst [expr {[mean_arrival $pclk_registers] - [mean_arrival $core_registers]}]
  for {set port 0} {$port < 8} {incr port} {
    foreach clock {pcs_rx_clk pcs_tx_clk} {
      set worst [expr {max($worst, [arrival [get_pins u_port$port/$clock]] - [pcs_target $port $clock])}]
    }
  }
  return $worst
}

# the core's leg first, where another leg already arrives later than the core registers it meets
# Its scan leg is lengthened by the largest such lead and a margin, so that every other leg can then be lengthened.
set lead [excess]
puts $report [format "largest lead over the core %.1f ps" $lead]
if {$lead > -10.0} {
  balance core [scan_inputs $core_copies] {mean_arrival $core_registers} [expr {[mean_arrival $core_registers] + $lead + 10.0}]
}

# the APB registers to the core's mean
balance pclk [scan_inputs $pclk_copies] {mean_arrival $pclk_registers} [mean_arrival $core_registers]

# each port's PCS clocks to its core registers
for {set port 0} {$port < 8} {incr port} {
  foreach {kind clock} {rx pcs_rx_clk tx pcs_tx_clk} {
    set copies [mux_copies "g_pcs_clock\\\[$port\\\].u_${kind}_clock_mux.u_mux"]
    balance "port$port $kind" [scan_inputs $copies] [list arrival [get_pins u_port$port/$clock]] [pcs_target $port $clock]
  }
}
puts $report [format "largest lead over the core after the balance %.1f ps" [excess]]
close $report

# hold the scan clock's network
# In the functional constraints scan_clk is no clock, so the later stages' repairs would size and buffer its network
# as data: the route stage had turned the new tree's buffers into small ones and added its own, which undid 50 ps of
# the balance. Every cell and net from the port to the muxes' scan inputs is kept as built.
set frontier [list $scan_net]
set kept 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      incr kept
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set frontier $next
}
puts "shift_balance: $kept cells of the scan clock's network kept as built"

# place the new cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary shift_balance

file mkdir $build/shift_balance
write_db $build/shift_balance/$level.odb
write_def $build/shift_balance/$level.def
