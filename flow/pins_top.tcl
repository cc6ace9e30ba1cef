# Top pins

set micron [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double($micron)}]

# Each port's PCS words, clocks and resets enter at the die edge beside that port.
set placed {}
foreach port {0 1 2 3 4 5 6 7} {
  set inst [[ord::get_db_block] findInst u_port$port]
  set bottom [expr {[lindex [$inst getLocation] 1] / double($micron)}]
  set top [expr {$bottom + [[$inst getMaster] getHeight] / double($micron)}]
  set pattern [format {^pcs_(rx|tx)_(data|kind|clk|rst_n)_%d(\[\d+\])?$} $port]
  set names [lmap name [port_names pcs_*] { expr {[regexp $pattern $name] ? $name : [continue]} }]
  set edge [expr {$port < 4 ? "left" : "right"}]
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $bottom]-[format %.3f $top]
  lappend placed {*}$names
}

# Streams, APB, clocks, resets and test pins enter mid-south over 120 um.
set south {}
foreach name [port_names *] {
  if {$name ni $placed} { lappend south $name }
}
set from [expr {$width / 2.0 - 60.0}]
set_io_pin_constraint -pin_names $south -region bottom:[format %.3f $from]-[format %.3f [expr {$from + 120.0}]]
puts "pins: [llength $placed] PCS pins beside the ports, [llength $south] mid-south"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
