# Port outline

# The outline is fixed at RTL freeze: 282 rows, a 2:1 core at 58% utilization of the frozen netlist with its scan
# flops and taps.
set rows 282
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height + 2 * $margin}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts "floorplan: $rows rows, outline [format %.3f $width] x [format %.3f $height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
