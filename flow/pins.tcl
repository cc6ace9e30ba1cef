# Pin placement

source flow/kit.tcl
read_db $build/pdn/$level.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# list the signal pins by prefix
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

if {$level eq "afwd_port"} {
  # The PCS words face the PHY on the outer (west) edge and the core bus faces the spine on the inner (east) edge.
  set outer [port_names pcs_*]
  set inner {}
  foreach prefix {inj_* xin_* rxo_* crd_* sts_* cfg_* wake_* test_mode scan_* core_clk core_clk_aon core_rst_n} {
    lappend inner {*}[port_names $prefix]
  }
  set all [port_names *]
  if {[llength $outer] + [llength $inner] != [llength $all]} {
    set unknown [lmap name $all { expr {$name in $outer || $name in $inner ? [continue] : $name} }]
    error "pins: no edge for [join $unknown]"
  }
  puts "pins: [llength $outer] on the outer edge, [llength $inner] on the inner edge"

  # Pins stand three tracks apart, so that the top's router can step each wire off its pin between the neighbours'
  # vias. At two tracks apart the top's routes left markers all along the core bus edges of the middle ports.
  set_io_pin_constraint -pin_names $outer -region left:*
  set_io_pin_constraint -pin_names $inner -region right:*
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1 -min_distance 3 -min_distance_in_tracks
} else {
  source flow/pins_top.tcl
}

file mkdir $build/pins
write_db $build/pins/$level.odb
write_def $build/pins/$level.def
