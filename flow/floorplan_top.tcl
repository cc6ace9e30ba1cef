# Top outline

set db [ord::get_db]
set port_master [$db findMaster afwd_port]
set port_width [expr {[$port_master getWidth] / double($micron)}]
set port_height [expr {[$port_master getHeight] / double($micron)}]
set regfile [$db findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile getWidth] / double($micron)}]
set regfile_height [expr {[$regfile getHeight] / double($micron)}]
set weight_ram [$db findMaster fakeram7_128x64]

# snap a length down or up to a grid
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Ports stand 4 um from the outer edge, 4 um apart in their stacks and 12 um from the spine, the widest channel that
# the floorplan allows, because every wire of a port's core bus turns into the spine there. Each transit column holds
# two facing pairs of register files with a 10 um controller strip between the macros of each pair.
set edge 4.0
set stack_gap 4.0
set spine_gap 12.0
set south 12.0
set north 12.0
set strip 10.0
set column [expr {4 * $regfile_width + 2 * $strip}]
set stacks [expr {$south + 4 * $port_height + 3 * $stack_gap + $north}]

# The outline is fixed at RTL freeze. The spine's centre, which holds the crossbar, clock control and APB, is 50 um
# wide, the least that the crossbar's buses from all eight ports need, and its free area was 55% used then.
set width 497.772
set height 345.06
set sides [expr {2 * ($edge + $port_width + $spine_gap + $column)}]
set centre [expr {$width - $sides}]

# stop if the port stacks no longer fit
if {$stacks > $height + 1e-6 || $centre < 50.0 - 1e-6} {
  error "floorplan: the port stacks need [format %.3f $stacks] um of height and leave a [format %.3f $centre] um centre"
}
puts "floorplan: outline [format %.3f $width] x [format %.3f $height] um, spine centre [format %.1f $centre] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

