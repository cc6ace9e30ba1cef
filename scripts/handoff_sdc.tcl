# Stand-alone hand-off constraints

proc fail {message} {
  puts "handoff_sdc: FAIL, $message"
  exit 1
}

foreach name {FLOW_LEVEL FLOW_BUILD FLOW_CORNER FLOW_MODE HANDOFF_SDC HANDOFF_REFERENCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(FLOW_MODE)
set target $::env(HANDOFF_SDC)
set reference_file $::env(HANDOFF_REFERENCE)

# load the final layout at one corner
# The order follows the final stage: the working constraints are read before the parasitics.
source flow/kit.tcl
set working constraints/$level.$mode.sdc
foreach file [list $build/final/$level.odb $build/final/$level.spef $working] {
  if {![file readable $file]} { fail "$file is missing" }
}
puts "handoff_sdc: $level $mode at $corner from $working"
read_db $build/final/$level.odb
set ::clock_tree_built 1
read_sdc $working
source $platform/setRC.tcl
read_spef $build/final/$level.spef

# record the reference figures
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} { fail "no slack was found" }
file mkdir [file dirname $reference_file]
set stream [open $reference_file w]
puts $stream "level $level"
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "constraints $working"
puts $stream "setup_ps [format %.3f $setup]"
puts $stream "hold_ps [format %.3f $hold]"
close $stream
puts [format "handoff_sdc: working constraints give setup %.2f ps, hold %.2f ps" $setup $hold]

# record each port's slack, which the read-back compares as well
set stream [open [file rootname $reference_file].ports w]
set lines {}
foreach port [get_ports *] {
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  if {[lsearch -not -exact $slacks INF] >= 0} { lappend lines [list [get_full_name $port] {*}$slacks] }
}
puts $stream [join [lsort -index 0 $lines] "\n"]
close $stream

# write the constraints as the timer holds them
file mkdir [file dirname $target]
set expanded $target.expanded
write_sdc -no_timestamp -digits 4 $expanded

# The shift of an output delay counts the clock arrival at the reference pin and the reconvergence credit of the
# worst path to the port. Every path to the port then shares one required time, so the shift is taken so that the
# path with the latest (setup) or earliest (hold) data arrival keeps the worst slack of the working constraints.
proc output_shift {port side} {
  set ends {}
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10 \
      -unique_paths_to_endpoint] {
    if {[$end is_output_delay] && ![$end is_path_delay]} { lappend ends $end }
  }
  if {![llength $ends]} { return "" }
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
  set arrivals [lmap end $ends { sta::time_sta_ui [$end data_arrival_time] }]
  set slack [sta::time_sta_ui [$worst slack]]
  set required [sta::time_sta_ui [$worst required]]
  set latency [sta::time_sta_ui [$worst target_clk_delay]]
  set credit [sta::time_sta_ui [$worst crpr]]
  # The credit comes signed as it enters the required time.
  if {$side eq "max"} {
    set wanted [expr {[tcl::mathfunc::max {*}$arrivals] + $slack}]
  } else {
    set wanted [expr {[tcl::mathfunc::min {*}$arrivals] - $slack}]
  }
  return [expr {$latency + $credit + $wanted - $required}]
}

# replace each reference pin by a number
set source [open $expanded r]
set stream [open $target w]
puts $stream "# $level, mode $mode, corner $corner: stand-alone constraints written by scripts/handoff_sdc.tcl"
puts $stream "# from $working on the final layout. The port budgets count from the clock arrival at this corner."
set converted 0
set shifts {}
while {[gets $source line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
      direction value middle pin rest]} {
    puts $stream $line
    continue
  }
  if {![regexp {\-(min|max)} $middle -> side]} { fail "no -min or -max in: $line" }
  if {![regexp {^\[get_ports \{([^\}]+)\}\]$} $rest -> port_name]} { fail "no port in: $line" }
  if {$direction eq "input"} {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival]} { fail "no clock arrival at $pin" }
    set number [expr {$value + $arrival}]
  } else {
    set shift [output_shift [get_ports $port_name] $side]
    # A port that no output path reaches keeps only the clock arrival, taken as for a capture.
    if {$shift eq ""} {
      set arrival [get_property [get_pins $pin] arrival_[expr {$side eq "max" ? "min" : "max"}]_rise]
      set shift $arrival
    }
    set number [expr {$value - $shift}]
  }
  puts $stream "set_${direction}_delay [format %.4f $number] $middle $rest"
  incr converted
}
close $source
close $stream
file delete $expanded
puts "handoff_sdc: $converted port delays written as numbers into $target"

# check that nothing of this machine is left
set stream [open $target r]
set text [read $stream]
close $stream
foreach word {reference_pin source at_mean_arrival mean_clock_arrival /opt/} {
  if {[string first $word $text] >= 0} { fail "$target still holds '$word'" }
}
puts "handoff_sdc: done"
