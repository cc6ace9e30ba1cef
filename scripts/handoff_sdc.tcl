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

# list the port delays that count from a reference pin
set pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set source [open $expanded r]
set lines [split [read -nonewline $source] "\n"]
close $source
set numbered {}
foreach line $lines {
  if {![regexp $pattern $line -> direction value middle pin rest]} continue
  if {![regexp {\-(min|max)} $middle -> side]} { fail "no -min or -max in: $line" }
  if {![regexp {^\[get_ports \{([^\}]+)\}\]$} $rest -> port_name]} { fail "no port in: $line" }
  dict set numbered [list $port_name $side] $direction
}

# gather the paths that each output number serves
# Every path to an output shares one required time in the hand-off, while the working constraints give a path from
# a flop the reconvergence credit of its clock and a path from an input none. Each output keeps the clock terms of
# its worst path and the startpoint and data arrival of up to 10 paths.
set served {}
dict for {key direction} $numbered {
  if {$direction ne "output"} continue
  lassign $key port_name side
  set ends {}
  foreach end [find_timing_paths -to [get_ports $port_name] -path_delay $side -group_path_count 10 \
      -endpoint_path_count 10 -unique_paths_to_endpoint] {
    if {[$end is_output_delay] && ![$end is_path_delay]} { lappend ends $end }
  }
  if {![llength $ends]} continue
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
  # The credit comes signed as it enters the required time.
  set base [expr {[sta::time_sta_ui [$worst target_clk_delay]] + [sta::time_sta_ui [$worst crpr]] - \
    [sta::time_sta_ui [$worst required]]}]
  set paths [lmap end $ends {
    list [get_full_name [get_property $end startpoint]] [sta::time_sta_ui [$end data_arrival_time]]
  }]
  dict set served $key [dict create slack [sta::time_sta_ui [$worst slack]] base $base paths $paths]
}
puts "handoff_sdc: [dict size $served] output delays serve timed paths"

# gather the paths of each input that reaches an output
# Only the worst path to each endpoint is kept, 10 endpoints a path group, so the tenth slack bounds the paths left
# out. The outputs' numbers can only raise the slack of a path that starts at an input.
set reaching {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] { dict set reaching [get_full_name $pin] 1 }
set launched {}
dict for {key direction} $numbered {
  lassign $key port_name side
  if {$direction ne "input" || ![dict exists $reaching $port_name]} continue
  set port_slack [get_property [get_ports $port_name] slack_$side]
  if {![string is double -strict $port_slack]} continue
  set paths {}
  set slacks {}
  foreach end [find_timing_paths -from [get_ports $port_name] -path_delay $side -group_path_count 10 \
      -endpoint_path_count 1] {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set slack [sta::time_sta_ui [$end slack]]
    set output [list [get_full_name [get_property $end endpoint]] $side]
    if {[$end is_output_delay] && ![$end is_path_delay] && [dict exists $served $output]} {
      dict update served $output entry { dict lappend entry paths [list $port_name $arrival] }
    } else {
      set output ""
    }
    lappend paths [list $output $arrival $slack]
    lappend slacks $slack
  }
  if {![llength $slacks]} continue
  set slacks [lsort -real $slacks]
  set bound [expr {[llength $slacks] < 10 ? "INF" : [lindex $slacks 9]}]
  dict set launched $key [dict create slack [lindex $slacks 0] port_slack $port_slack bound $bound paths $paths]
}
puts "handoff_sdc: [dict size $launched] input delays reach an output"

# find the required time that keeps an output's worst slack on its earliest (hold) or latest (setup) arrival
proc output_required {side entry moves} {
  set sign [expr {$side eq "min" ? 1 : -1}]
  set extreme [tcl::mathfunc::min {*}[lmap path [dict get $entry paths] {
    lassign $path start arrival
    set key [list $start $side]
    expr {$sign * ($arrival + ([dict exists $moves $key] ? [dict get $moves $key] : 0.0))}
  }]]
  return [expr {$sign * ($extreme - [dict get $entry slack])}]
}

# find the worst slack of an input in the hand-off
proc input_slack {side entry move required} {
  set sign [expr {$side eq "min" ? 1 : -1}]
  tcl::mathfunc::min {*}[lmap path [dict get $entry paths] {
    lassign $path output arrival slack
    if {$output eq ""} {
      expr {$slack + $sign * $move}
    } else {
      expr {$sign * ($arrival + $move - [dict get $required $output])}
    }
  }]
}

# settle the input numbers
# An input whose worst path ends at an output shares that output's number, which keeps the output's own earliest or
# latest path, and can come out optimistic. Its number moves to the pessimistic side until its worst slack is met,
# and the outputs' numbers follow the moved arrivals. The path from the input to the output can still read more
# slack than in the working constraints, because one number cannot serve both a path with a reconvergence credit
# and one without.
set moves {}
set moving [dict keys $launched]
for {set round 0} {$round < 10 && [llength $moving]} {incr round} {
  set required [dict map {key entry} $served { output_required [lindex $key 1] $entry $moves }]
  set moving {}
  dict for {key entry} $launched {
    set side [lindex $key 1]
    set sign [expr {$side eq "min" ? 1 : -1}]
    set move [expr {[dict exists $moves $key] ? [dict get $moves $key] : 0.0}]
    set next [expr {$move + $sign * ([dict get $entry slack] - [input_slack $side $entry $move $required])}]
    set next [expr {$sign > 0 ? min($next, 0.0) : max($next, 0.0)}]
    if {abs($next - $move) > 1e-3} { lappend moving [join $key] }
    dict set moves $key $next
  }
}
if {[llength $moving]} { fail "the numbers of [join $moving {, }] did not settle in 10 rounds" }
set required [dict map {key entry} $served { output_required [lindex $key 1] $entry $moves }]

# check that each input that reaches an output keeps its worst slack
# The tolerance is that of the read-back.
set tolerance 1.0
dict for {key entry} $launched {
  lassign $key port_name side
  set sign [expr {$side eq "min" ? 1 : -1}]
  set move [dict get $moves $key]
  set port_slack [dict get $entry port_slack]
  set found [input_slack $side $entry $move $required]
  if {abs($found - $port_slack) > $tolerance} {
    fail [format "%s %s would have %.2f ps in the hand-off, %.2f ps in the working constraints" $port_name $side \
      $found $port_slack]
  }
  set bound [dict get $entry bound]
  if {$bound ne "INF" && $bound + $sign * $move < $port_slack - $tolerance} {
    fail [format "%s %s moves by %.2f ps, more than its 10 worst paths per group cover" $port_name $side $move]
  }
  if {abs($move) > 1e-3} {
    puts [format "handoff_sdc: %s %s moved by %.2f ps, worst slack %.2f ps kept" $port_name $side $move $port_slack]
  }
}

# replace each reference pin by a number
set stream [open $target w]
puts $stream "# $level, mode $mode, corner $corner: stand-alone constraints written by scripts/handoff_sdc.tcl"
puts $stream "# from $working on the final layout. The port budgets count from the clock arrival at this corner."
set converted 0
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  if {![regexp $pattern $line -> direction value middle pin rest]} {
    puts $stream $line
    continue
  }
  regexp {\-(min|max)} $middle -> side
  regexp {^\[get_ports \{([^\}]+)\}\]$} $rest -> port_name
  set key [list $port_name $side]
  if {$direction eq "input"} {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival]} { fail "no clock arrival at $pin" }
    set move [expr {[dict exists $moves $key] ? [dict get $moves $key] : 0.0}]
    set number [expr {$value + $arrival + $move}]
  } elseif {[dict exists $required $key]} {
    set number [expr {$value - [dict get $served $key base] - [dict get $required $key]}]
  } else {
    # A port that no output path reaches keeps only the clock arrival, taken as for a capture.
    set arrival [get_property [get_pins $pin] arrival_[expr {$side eq "max" ? "min" : "max"}]_rise]
    set number [expr {$value - $arrival}]
  }
  puts $stream "set_${direction}_delay [format %.4f $number] $middle $rest"
  incr converted
}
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
