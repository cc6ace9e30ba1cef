# Port views for the top

source flow/kit.tcl
read_db $build/$::env(FLOW_ABSTRACT_FROM)/$level.odb

# The timing model would count an input's driving cell into every arc, so the views are written without them. Each
# corner and mode's view comes from a session of its own, because a session with several corners mixes their
# clock-to-output.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set views $build/abstract
file mkdir $views
set source [open constraints/$level.$mode.sdc r]
set target [open $views/$level.$mode.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
# A database with a clock tree is timed with propagated clocks, so the views carry the port's own clock latency.
if {$::env(FLOW_ABSTRACT_FROM) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $views/$level.$mode.views.sdc
source $platform/setRC.tcl
if {$::env(FLOW_ABSTRACT_FROM) eq "final" && [file exists $build/final/$level.spef]} {
  read_spef $build/final/$level.spef
} else {
  puts "abstract: timed on placement estimates, without extracted wires"
  estimate_parasitics -placement
}

# abstract and this corner and mode's timing model
# The functional views keep the plain names, which the top and its sign-off read.
set role [dict get {SS slow TT typical FF fast} $corner]
if {$role eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
set name [expr {$mode eq "func" ? "${level}_$role" : "${level}_${mode}_$role"}]
write_timing_model -library_name $name $views/$name.lib
