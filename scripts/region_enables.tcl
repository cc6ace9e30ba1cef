# Regional gate enables

# Report for each regional gate the clock arrival at the gate, at its enable register and over the region's
# registers, with the setup slack at the gate's enable, at the slow corner, on the stage's extracted wires where it
# has them.
set level afwd_top
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_BUILD) $::env(REGION_BUILD)
source flow/corners.tcl
set stage $::env(REGION_STAGE)
read_db $::env(REGION_BUILD)/$stage/$level.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
if {[file exists $::env(REGION_BUILD)/$stage/$level.spef]} {
  read_spef $::env(REGION_BUILD)/$stage/$level.spef
} else {
  puts "region enables: no extracted wires for $stage, timed on placement estimates"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# registers behind a gate, through the gates inside its region
proc region_registers {pin} {
  set registers {}
  set net [get_nets -of_objects [get_pins $pin]]
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
      set output [get_pins -of_objects $cell -filter "direction==output"]
      lappend registers {*}[region_registers [get_full_name $output]]
    } elseif {[get_property $load is_register_clock]} {
      lappend registers $load
    }
  }
  return $registers
}

set report [open $::env(REGION_REPORT) w]
puts $report "region,gate_ps,enable_register_ps,registers,registers_min_ps,registers_max_ps,enable_slack_ps"
foreach gate [lsort -dictionary [lmap cell [get_cells -hierarchical *u_region.u_gate.u_icg] { get_full_name $cell }]] {
  regexp {g_region\[(\d+)\]} $gate -> region
  set gate_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
  set enable [get_cells u_clock_control.g_region\[$region\].u_region.enable*]
  set enable_arrival [get_property [get_pins -of_objects $enable -filter "is_register_clock"] arrival_max_rise]
  set arrivals [lsort -real [lmap pin [region_registers $gate/GCLK] { get_property $pin arrival_max_rise }]]
  set slack [get_property [get_pins $gate/ENA] slack_max]
  set line [format "%d,%.1f,%.1f,%d,%.1f,%.1f,%.1f" $region $gate_arrival $enable_arrival [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $slack]
  puts $report $line
  puts "region enables: $line"
}
close $report
