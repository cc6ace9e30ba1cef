# Power grid

source flow/kit.tcl
read_db $build/scan_swap/$level.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {$level eq "afwd_port"} {
  # M1 and M2 rails under M5 and M6 straps, with the M6 straps as the supply pins that the top joins from M7
  define_pdn_grid -name core_grid -pins M6
  add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
  add_pdn_connect -grid core_grid -layers {M1 M2}
  add_pdn_connect -grid core_grid -layers {M2 M5}
  add_pdn_connect -grid core_grid -layers {M5 M6}
} else {
  source flow/pdn_top.tcl
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build/pdn
write_db $build/pdn/$level.odb
write_def $build/pdn/$level.def
