# Netlist for the scan flush

# read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SCAN_FLUSH_PORT_LEF)]} {
  read_lef $::env(SCAN_FLUSH_PORT_LEF)
}
set layout $::env(SCAN_FLUSH_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# write the logic without tap, filler and decap cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(SCAN_FLUSH_NETLIST)
puts "scan_flush: wrote $::env(SCAN_FLUSH_NETLIST) from $layout"
