# Placed netlist

source flow/kit.tcl
read_db $build/place/$level.odb

# Write the netlist without supply pins and without the tap cells, which carry no logic and have no function in the
# libraries.
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]] ||
        [string match DECAP* [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/place/$level.v
puts "netlist: wrote $build/place/$level.v"
