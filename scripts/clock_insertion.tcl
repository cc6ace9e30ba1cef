# Clock insertion and skew by region

set check_name clock_insertion
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set report_file [setting CLOCK_REPORT]
set core_insertion_limit 595.0
set core_skew_limit 100.0
set pcs_insertion_limit 350.0
set pcs_skew_limit 80.0

# measure one pin's latency
# The latency is taken midway between the early and the late arrival, so that the 5% derates do not count as skew.
# An inverted branch clocks on the other edge, which arrives half a period later, so the earlier edge is taken.
proc latency {pin} {
  set times {}
  foreach delay {min max} {
    set edges {}
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${delay}_$edge]
      if {[string is double -strict $time] && abs($time) < 1e6} { lappend edges $time }
    }
    if {![llength $edges]} { return "" }
    lappend times [tcl::mathfunc::min {*}$edges]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# collect the register clock pins
# Clock gates and macros are no sinks of the tree, so they are left out.
set sinks {}
set untimed {}
set several 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} { incr several }
  set time [latency $pin]
  if {$time eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  foreach clock $clocks { dict lappend sinks $clock [list [get_full_name $pin] $time] }
}
if {[llength $untimed]} { fail "[llength $untimed] register clock pins have no clock arrival, such as [lindex $untimed 0]" }
if {![dict exists $sinks core_clk]} { fail "no register is clocked by core_clk" }
puts "clock_insertion: [llength [dict get $sinks core_clk]] core_clk registers, $several on more than one clock,\
  $unclocked on none"

# walk a clock network
# The walk stops at clock gates, so it goes on from each gate's output. It also stops at the ports' pins, which are
# walked from on their own. Returns the names of the register clock pins and of every pin passed.
proc walk {start} {
  set registers {}
  set passed {}
  set seen {}
  set frontier $start
  while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier] {
      set name [get_full_name $pin]
      dict set passed $name 1
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} {
        if {[dict exists $seen [get_full_name $cell]]} continue
        dict set seen [get_full_name $cell] 1
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $name
      }
    }
    set frontier $next
  }
  return [list $registers $passed]
}

# sort the registers by regional gate
# Gates 0 to 7 feed the core_clk pins of the ports, so each port's registers behind that pin join its gate's region.
set region_of {}
proc assign {registers region} {
  upvar region_of region_of
  foreach name $registers {
    if {[dict exists $region_of $name] && [dict get $region_of $name] ne $region} {
      fail "$name is in regions [dict get $region_of $name] and $region"
    }
    dict set region_of $name $region
  }
}
for {set region 0} {$region < 18} {incr region} {
  set name "u_clock_control.g_region\\\[$region\\\].u_region.u_gate.u_icg"
  set gate [get_cells $name]
  if {[llength $gate] != 1 || ![get_property $gate is_clock_gate]} { fail "regional gate $region is missing" }
  lassign [walk [get_pins -of_objects $gate -filter "direction == output"]] registers passed
  assign $registers $region
  if {$region < 8} {
    set port_pin [get_pins u_port$region/core_clk]
    set drivers [get_pins -of_objects [get_nets -of_objects $port_pin] -filter "direction == output"]
    set fed 0
    foreach driver $drivers { if {[dict exists $passed [get_full_name $driver]]} { set fed 1 } }
    if {!$fed} { fail "u_port$region/core_clk is not fed from regional gate $region" }
    lassign [walk $port_pin] registers
    assign $registers $region
  }
}

# add the ports' free-running registers
for {set port 0} {$port < 8} {incr port} {
  lassign [walk [get_pins u_port$port/core_clk_aon]] registers
  assign $registers always_on
}

# sum up one group
proc spread {pins} {
  set times [lmap pin $pins { lindex $pin 1 }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $low $high [expr {$high - $low}]]
}

# group core_clk registers by region
# Registers that no regional gate reaches hang on the free-running trunk.
set groups {}
foreach pin [dict get $sinks core_clk] {
  set pin_name [lindex $pin 0]
  set region [expr {[dict exists $region_of $pin_name] ? [dict get $region_of $pin_name] : "always_on"}]
  dict lappend groups $region $pin
}

# build the table
set failed {}
set rows [list [list group root registers min_ps max_ps skew_ps insertion_limit_ps skew_limit_ps verdict]]
proc add_row {group root figures insertion_limit skew_limit} {
  upvar rows rows failed failed
  lassign $figures count low high skew
  set verdict ""
  if {$insertion_limit ne ""} {
    set verdict pass
    if {$high > $insertion_limit} {
      set verdict FAIL
      lappend failed "$group insertion [format %.1f $high] ps over $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
      set verdict FAIL
      lappend failed "$group skew [format %.1f $skew] ps over $skew_limit ps"
    }
  }
  lappend rows [list $group $root $count [format %.1f $low] [format %.1f $high] [format %.1f $skew] \
    $insertion_limit $skew_limit $verdict]
}

add_row core_clk core_clk [spread [dict get $sinks core_clk]] $core_insertion_limit $core_skew_limit
for {set region 0} {$region < 18} {incr region} {
  if {![dict exists $groups $region]} { fail "regional gate $region reaches no register" }
  add_row region_$region "u_clock_control.g_region\[$region\].u_region.u_gate.u_icg" [spread [dict get $groups $region]] "" ""
}
if {![dict exists $groups always_on]} { fail "no register hangs on the free-running trunk" }
add_row always_on core_clk [spread [dict get $groups always_on]] "" ""
foreach side {rx tx} {
  for {set port 0} {$port < 8} {incr port} {
    set clock pcs_${side}_clk_$port
    if {![dict exists $sinks $clock]} { fail "no register is clocked by $clock" }
    add_row $clock $clock [spread [dict get $sinks $clock]] $pcs_insertion_limit $pcs_skew_limit
  }
}

# print and write the table
# The file is the hand-over table of the clock trunks.
file mkdir [file dirname $report_file]
set table [open $report_file w]
foreach row $rows {
  puts $table [join $row ,]
  puts [format "clock_insertion: %-12s %8s %9s %9s %8s %5s" [lindex $row 0] [lindex $row 2] [lindex $row 3] \
    [lindex $row 4] [lindex $row 5] [lindex $row 8]]
}
close $table
puts "clock_insertion: table written to $report_file"

# trunk pins and the ports' own trees
# Only the tables of the clock trunk document read this file, so it is written when CLOCK_TRUNK_REPORT names it.
if {[info exists ::env(CLOCK_TRUNK_REPORT)] && $::env(CLOCK_TRUNK_REPORT) ne ""} {
  set trunk_file $::env(CLOCK_TRUNK_REPORT)
  set trunk_rows [list [list kind item count min_ps max_ps]]
  set time_of {}
  dict for {clock pins} $sinks {
    foreach pin $pins { dict set time_of [lindex $pin 0] [lindex $pin 1] }
  }

  # one pin's latency, which must exist
  proc pin_latency {pin} {
    set time [latency $pin]
    if {$time eq ""} { fail "[get_full_name $pin] has no clock arrival" }
    return $time
  }

  # A partition pin has no timing node of its own, so its arrival is taken at the first cells that it drives.
  proc partition_pin_latency {port pin} {
    set times {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $port/$pin]] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
      lappend times [pin_latency $load]
    }
    if {![llength $times]} { fail "$port/$pin drives no timed cell inside the port" }
    return [tcl::mathfunc::min {*}$times]
  }

  # add a row of the spread of some registers, each of which must have been measured
  proc add_spread {kind item registers} {
    upvar trunk_rows trunk_rows time_of time_of
    if {![llength $registers]} { fail "$item reaches no register" }
    set times {}
    foreach name [lsort -unique $registers] {
      if {![dict exists $time_of $name]} { fail "$name behind $item was not measured" }
      lappend times [dict get $time_of $name]
    }
    lappend trunk_rows [list $kind $item [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
      [format %.1f [tcl::mathfunc::max {*}$times]]]
  }

  # the regional gate behind a clock pin, back through buffers and the gates inside the region
  proc feeding_region {pin} {
    set current $pin
    for {set step 0} {$step < 100} {incr step} {
      set drivers {}
      set net [get_nets -quiet -of_objects $current]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $driver is_hierarchical]} { lappend drivers $driver }
      }
      if {[llength $drivers] != 1} { fail "[get_full_name $pin] has [llength $drivers] clock drivers behind it" }
      set cell [get_cells -of_objects $drivers]
      set name [get_full_name $cell]
      if {[regexp {g_region\\?\[(\d+)\\?\]\.u_region\.u_gate\.u_icg$} $name -> region]} { return $region }
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        set current [get_pins $name/CLK]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set current [get_pins $name/A]
      } else {
        fail "[get_full_name $pin] takes its clock from $master, behind no regional gate"
      }
    }
    fail "no regional gate within 100 cells before [get_full_name $pin]"
  }

  # gate input and output, enable register and memories of each region
  # The session reads no LEF, so the SRAMs are known by their cells rather than as macros.
  set memories {}
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} continue
      dict lappend memories [feeding_region $pin] [pin_latency $pin]
    }
  }
  if {![dict size $memories]} { fail "no SRAM clock pin was found" }
  for {set region 0} {$region < 18} {incr region} {
    set gate [get_cells "u_clock_control.g_region\\\[$region\\\].u_region.u_gate.u_icg"]
    foreach {kind pin} {gate_clock CLK gate_output GCLK} {
      set time [format %.1f [pin_latency [get_pins [get_full_name $gate]/$pin]]]
      lappend trunk_rows [list $kind region_$region 1 $time $time]
    }
    set enable [get_cells -quiet "u_clock_control.g_region\\\[$region\\\].u_region.enable*"]
    set enable_clocks [get_pins -quiet -of_objects $enable -filter "is_register_clock"]
    if {[llength $enable_clocks] != 1} { fail "regional gate $region has [llength $enable_clocks] enable registers" }
    set time [format %.1f [pin_latency $enable_clocks]]
    lappend trunk_rows [list enable_clock region_$region 1 $time $time]
    if {[dict exists $memories $region]} {
      set times [dict get $memories $region]
      lappend trunk_rows [list memory_clock region_$region [llength $times] \
        [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]]
    }
  }

  # each port's clock pins and the registers behind them
  for {set port 0} {$port < 8} {incr port} {
    foreach pin {core_clk core_clk_aon pcs_rx_clk pcs_tx_clk} {
      set time [format %.1f [partition_pin_latency u_port$port $pin]]
      lappend trunk_rows [list port_pin u_port$port/$pin 1 $time $time]
      lassign [walk [get_pins u_port$port/$pin]] registers
      add_spread port_tree u_port$port/$pin $registers
    }
  }

  file mkdir [file dirname $trunk_file]
  set trunk [open $trunk_file w]
  foreach row $trunk_rows { puts $trunk [join $row ,] }
  close $trunk
  puts "clock_insertion: [expr {[llength $trunk_rows] - 1}] trunk rows written to $trunk_file"
}

if {[llength $failed]} { fail [join $failed "; "] }
puts "clock_insertion: passed"
