# Routing

source flow/corners.tcl
# the top routes from the scan clock balance behind its tree
read_db $build/[expr {$level eq "afwd_top" ? "shift_balance" : "cts"}]/$level.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# routing layers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# global route
# The top's global routes keep the kit's usual quarter of every layer's tracks free. Planned on every track, they left
# 1,219 markers after detailed routing in run 12, most of them on M6 over the transit register files, where the
# strips' nets cross the macros; with the margin it routed with none. The port routes clean without it.
if {$level eq "afwd_top"} {
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
timing_summary global_route

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
global_connect

# stop before detailed routing on a crowded die
# The detailed router takes hours to fail where global routing leaves too many crowded places, so such a layout
# stops here with the places listed.
if {![check_routability -report_file $reports/route_crowded.rpt]} {
  write_db $build/route/${level}_crowded.odb
  error "route: the global routes leave crowded places, listed in $reports/route_crowded.rpt"
}

# antennas
# The kit's LEF has no antenna rules, so the check is expected to find nothing. A finding is repaired with bridges,
# because the kit has no diode cell.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if {$antennas} { repair_antennas -jumper_only }

# detailed route
# The router's own options for a level, if any, come from the make variable FLOW_ROUTE_OPTIONS_LEVEL.
set route_options [expr {[info exists ::env(FLOW_ROUTE_OPTIONS)] ? $::env(FLOW_ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options

# router markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt r]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type*" [string trimleft $line]]} { incr markers }
  }
  close $drc
}
puts "route: router_markers $markers"

file mkdir $build/route
write_db $build/route/$level.odb
write_def $build/route/$level.def

# timing on extracted wires
# Extraction refuses a layout with shorts, so a route with markers is timed on its global routes and goes on to the
# ECO stage, whose routing continues from it. The markers stand in the reports and in the sign-off.
if {$markers} {
  puts "route: $markers router markers are left, timing on the global routes"
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route/$level.spef
  read_spef $build/route/$level.spef
}
timing_summary route
set report [open $reports/route.rpt a]
puts $report "router_markers $markers"
close $report
