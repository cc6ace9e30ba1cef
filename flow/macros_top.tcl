# Top macros

# Ports 0 to 3 stack on the west from south to north, 4 to 7 on the east, mirrored so that the PCS edge faces out.
# Their origins sit on a 0.192 um step, which keeps their M4 and M6 pins on the top's tracks.
# Place a register file's pin edge just beside an M5 track. Its pins are M4 stubs between the macro's own M4 supply
# stripes, and where the nearest M5 track outside the edge stood 20 to 45 nm off it, the router's first vias broke the
# spacing to those stripes at every pin. Sites are 54 nm and M5 tracks 48 nm apart, so the position repeats every 8
# sites: offset 7 puts a track 10 nm outside the pin edge of a mirrored macro, offset 3 one 6 nm outside that of an
# unmirrored one.
proc regfile_x {value offset} {
  set site [expr {int(ceil($value / 0.054 - 1e-6))}]
  while {$site % 8 != $offset} { incr site }
  expr {$site * 0.054}
}

foreach port {0 1 2 3 4 5 6 7} {
  set row [expr {$port % 4}]
  set y [snap [expr {$south + $row * ($port_height + $stack_gap)}] 0.192]
  if {$port < 4} {
    set x [snap $edge $site_width]
    set orientation R0
    set column_x [expr {$x + $port_width + $spine_gap}]
  } else {
    set x [snap [expr {$width - $edge - $port_width}] $site_width]
    set orientation MY
    set column_x [expr {$x - $spine_gap - $column}]
  }
  place_macro -macro_name u_port$port -location [list $x $y] -orientation $orientation

  # Keep every cell off 3 um beside the core bus edge, where the wires of 856 pins turn into the spine. A soft
  # blockage was not enough: repair put about 150 buffers at each edge's pins, and the router left its markers there.
  # The rows stop 1 um short of a macro, and the blockage starts past their end caps.
  set edge_x [expr {$port < 4 ? $x + $port_width + 1.2 : $x - 4.2}]
  odb::dbBlockage_create $block [expr {round($edge_x * $micron)}] [expr {round($y * $micron)}] \
    [expr {round(($edge_x + 3.0) * $micron)}] [expr {round(($y + $port_height) * $micron)}]

  # Each bank's two register files face each other across its strip, the left one mirrored, because every pin of
  # the macro is on its west edge. The banks are found by name under the port's transit controller.
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp "^u_transit$port\[./\]" [$inst getName]]} {
      lappend banks [$inst getName]
    }
  }
  set banks [lsort $banks]
  if {[llength $banks] != 4} { error "floorplan: u_transit$port holds [llength $banks] register files, not 4" }
  set macro_y [snap [expr {$y + ($port_height - $regfile_height) / 2.0}] 0.048]
  # The first register file of a west column starts at or before its channel's 12 um, since snapping to the track
  # offset moves a macro by up to 8 sites.
  set cursor [expr {$port < 4 ? $column_x - 8 * $site_width : $column_x}]
  foreach {left right} $banks {
    set left_x [regfile_x $cursor 7]
    set right_x [regfile_x [expr {$left_x + $regfile_width + $strip}] 3]
    place_macro -macro_name $left -location [list $left_x $macro_y] -orientation MY
    place_macro -macro_name $right -location [list $right_x $macro_y] -orientation R0
    set cursor [expr {$right_x + $regfile_width}]
  }
}

# The weight table stands at the south end of the spine, beside the sprayer and the stream pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set x [snap [expr {($width - [$weight_ram getWidth] / double($micron)) / 2.0}] $site_width]
    set y [snap [expr {$south + 2.0}] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
}

# fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
