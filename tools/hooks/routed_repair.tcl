# Timing repair of a routed layout on extracted wires, with the router's own command. flow/eco.tcl sources this file
# through FLOW_HOOKS and calls routed_repair once the route is clean.
# routed_repair RULES SETUP_MARGIN HOLD_MARGIN ROUTE_ARGS
#   RULES         extraction rules of the kit
#   SETUP_MARGIN  setup slack to keep, ps
#   HOLD_MARGIN   hold slack to keep, ps
#   ROUTE_ARGS    options of the detailed route that the repair reruns
proc routed_repair {rules setup_margin hold_margin route_args} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -route_args $route_args
}
