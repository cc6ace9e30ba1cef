# Port outline

# Size the core for 58% utilization in whole rows and sites, inside a 2:1 die. The taps count too: two end caps
# and one tap every 50 um a row.
set target 0.58
set cells [standard_cell_area $block]
set best ""
foreach rows [lmap step {-1 0 1} { expr {round(sqrt($cells / $target / 2.0) / $row_height) + $step}}] {
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {2.0 * $core_height + 2 * $margin}]
  set taps [expr {$rows * (2 + $core_width / 50.0) * 0.108 * $row_height}]
  set error [expr {abs(($cells + $taps) / ($core_width * $core_height) - $target)}]
  if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $rows $core_width $core_height] }
}
lassign $best - rows core_width core_height
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts "floorplan: $rows rows, outline [format %.3f $width] x [format %.3f $height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
