# Placement

source flow/kit.tcl
read_db $build/pins/$level.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# The flow leaves scan_en free, so that repair buffers its net and the shift paths are timed with the functional ones.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# routing layers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# global placement
# The crossbar's output multiplexers gather the eight ports' buses in the spine's centre. Packed at the target density
# there, their pins asked for more tracks than the router found, and about 190 markers stayed in a 20 um square. A site
# of padding on each side of every crossbar cell spreads them.
if {$level eq "afwd_top"} {
  set_placement_padding -instances [get_cells -hierarchical u_crossbar.*] -left 1 -right 1
}
global_placement -timing_driven -density 0.68

# regional clock gates
if {$level eq "afwd_top"} { source flow/clock_gates_top.tcl }

# scan chains
source flow/scan_stitch.tcl

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
set unrepaired [sta::time_sta_ui [sta::worst_slack_cmd max]]
repair_timing -setup
detailed_placement
check_placement -verbose

# supply pins of the cells added here
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { error "place: $unconnected supply pins are unconnected" }

# slow corner timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
set report [open $reports/place.rpt w]
foreach line [list \
    "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]" \
    "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]" \
    "wns_before_repair_ps [format %.1f $unrepaired]" \
    "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]" \
    "design_area_um2 [sta::format_area [rsz::design_area] 1]" \
    "routing_layers M2-$top_layer"] {
  puts $report $line
  puts "place: $line"
}
close $report

file mkdir $build/place
write_db $build/place/$level.odb
write_def $build/place/$level.def
