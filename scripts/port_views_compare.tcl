# Port timing models against flat timing

proc fail {message} {
  puts "port_views_compare: FAIL, $message"
  exit 1
}

foreach name {COMPARE_SIDE COMPARE_CORNER COMPARE_SDC COMPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set out $::env(COMPARE_OUT)
set ports {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
set views_file $out/views_$corner.txt
if {$side ni {views flat}} { fail "unknown side '$side'" }
file mkdir $out

# load the top with the port's timing models, or flat with both netlists
# Both sides read the same stand-alone constraints, whose port budgets are numbers, so only the port's model differs.
if {$side eq "views"} {
  foreach name {COMPARE_TOP_NETLIST COMPARE_TOP_SPEF COMPARE_PORT_LIBRARY} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "$name is not set or missing" }
  }
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  read_liberty $libraries/fakeram7_128x64.lib
  read_liberty $libraries/fakeregfile_128x64.lib
  read_liberty $::env(COMPARE_PORT_LIBRARY)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design afwd_top
  read_sdc $::env(COMPARE_SDC)
  read_spef $::env(COMPARE_TOP_SPEF)
} else {
  if {![file readable $views_file]} { fail "$views_file is missing: run the views side first" }
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) func
  set ::env(FLAT_SDC) $::env(COMPARE_SDC)
  set ::env(FLAT_OUT) $out
  set check_name port_views_compare
  set flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
}

# bound the port crossings on the top's clock names
# The port's constraints bound its PCS FIFO crossings to one core period without a hold check. The top's own
# constraints do not name them, so both sides get the same bounds.
set pcs_clocks [get_clocks {pcs_rx_clk_* pcs_tx_clk_*}]
if {[llength $pcs_clocks] != 16} { fail "expected 16 PCS clocks, found [llength $pcs_clocks]" }
set_max_delay 943 -ignore_clock_latency -from $pcs_clocks -to [get_clocks core_clk]
set_false_path -hold -from $pcs_clocks -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $pcs_clocks
set_false_path -hold -from [get_clocks core_clk] -to $pcs_clocks
puts [format "port_views_compare: %s side at %s, setup %.2f ps, hold %.2f ps" $side $corner [worst_slack -max] \
  [worst_slack -min]]

# write the slack at each pin of each port model
if {$side eq "views"} {
  set stream [open $views_file w]
  foreach port $ports {
    foreach pin [get_pins $port/*] {
      if {[sta::is_clock $pin] || [get_property $pin direction] ni {input output}} continue
      puts $stream [list [get_full_name $pin] [get_property $pin direction] [get_property $pin slack_max] \
        [get_property $pin slack_min]]
    }
  }
  close $stream
  puts "port_views_compare: wrote $views_file"
  exit 0
}

# find the worst slack through a boundary pin of the flat design
# Paths through an input pin end at or pass through the loads inside the port, and paths through an output pin
# reach the loads outside it. A load that sits in another port is reached through that port's own pin.
proc leaf_loads {net inside} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {$inside ne "" && ![string match $inside/* $name]} continue
    lappend loads $pin
  }
  return $loads
}

proc through {pin_name direction side} {
  set port [lindex [split $pin_name /] 0]
  set name [lindex [split $pin_name /] 1]
  if {$direction eq "input"} {
    set loads [leaf_loads [get_nets -quiet $port/$name] $port]
  } else {
    set loads [leaf_loads [get_nets -quiet -of_objects [get_pins $pin_name]] ""]
  }
  set worst INF
  foreach load $loads {
    set slack [get_property $load slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return [list $worst [llength $loads]]
}

# compare
set stream [open $views_file r]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set table [open $out/compare_$corner.txt w]
puts $table "pin direction views_setup flat_setup views_hold flat_hold"
set differences {setup {} hold {}}
set unloaded 0
foreach line $lines {
  lassign $line pin direction views_setup views_hold
  lassign [through $pin $direction max] flat_setup count
  lassign [through $pin $direction min] flat_hold count
  if {$count == 0} { incr unloaded }
  puts $table [list $pin $direction $views_setup $flat_setup $views_hold $flat_hold]
  foreach check {setup hold} views [list $views_setup $views_hold] flat [list $flat_setup $flat_hold] {
    if {$views eq "INF" || $flat eq "INF"} {
      if {$views ne $flat} { dict lappend differences $check [list 1e30 $pin $views $flat] }
      continue
    }
    dict lappend differences $check [list [expr {$flat - $views}] $pin $views $flat]
  }
}
close $table
puts "port_views_compare: [llength $lines] model pins, $unloaded without a leaf load in the flat design"

# summarize each check
foreach check {setup hold} {
  set rows [dict get $differences $check]
  set sorted [lsort -real -index 0 [lmap row $rows { list [expr {abs([lindex $row 0])}] {*}$row }]]
  set within [llength [lsearch -all -inline -not -regexp [lmap row $sorted { expr {[lindex $row 0] <= 3.0 ? "in" : "out"} }] out]]
  set one_sided [llength [lsearch -all -index 0 -exact $sorted 1e+30]]
  puts [format "port_views_compare: %s at %s, %d pins with slack on both sides or either, %d within 3 ps, %d timed on one side only" \
    $check $corner [llength $rows] $within $one_sided]
  foreach row [lrange [lreverse $sorted] 0 9] {
    lassign $row size difference pin views flat
    if {$size >= 1e30} {
      puts [format "port_views_compare:   %-40s views %10s  flat %10s" $pin $views $flat]
    } else {
      puts [format "port_views_compare:   %-40s views %9.2f  flat %9.2f  flat - views %7.2f" $pin $views $flat $difference]
    }
  }
}
