# Floorplan

source flow/kit.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $level

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# The rows stop two rows short of the die edge, so that the rails make no supply pins on M1 and M2 there.
set margin 0.54

# Count every flop at the size of its scan twin, because the swap follows the floorplan.
proc standard_cell_area {block} {
  set area 0.0
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / pow([$block getDbUnitsPerMicron], 2)}
}

# sum the macro area in um2
proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
  }
  expr {$area / pow([$block getDbUnitsPerMicron], 2)}
}

if {$level eq "afwd_port"} {
  source flow/floorplan_port.tcl
} else {
  source flow/floorplan_top.tcl
}

# routing tracks
source $platform/openRoad/make_tracks.tcl

# macros
if {$level eq "afwd_top"} {
  source flow/macros_top.tcl
}

# taps
# A step of 25 um between taps keeps every cell within 12.5 um of one along each well, against the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 1

# report the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cells [standard_cell_area $block]
set macros [macro_area $block]
set report [open $reports/floorplan.rpt w]
foreach line [list \
    "die_um [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]" \
    "core_area_um2 [format %.1f $core_area]" \
    "cell_area_um2 [format %.1f $cells]" \
    "macro_area_um2 [format %.1f $macros]" \
    "utilization_pct [format %.2f [expr {100.0 * ($cells + $macros) / $core_area}]]"] {
  puts $report $line
  puts "floorplan: $line"
}
close $report

file mkdir $build/floorplan
write_db $build/floorplan/$level.odb
write_def $build/floorplan/$level.def
