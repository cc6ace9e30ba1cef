# Top grid

# M1 and M2 rails under M5, M6 and M7 straps, with the M7 straps as the supply pins
define_pdn_grid -name core_grid -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default vias between M6 and M7 stand too close for the spacing rule of V6, so the cut pitch is widened.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078

# ports, joined from the M7 straps to their M6 supply pins
define_pdn_grid -name port_grid -macro -cells afwd_port -grid_over_pg_pins
add_pdn_connect -grid port_grid -layers {M6 M7} -cut_pitch 0.078

# SRAMs, whose supply stripes are on M4: M5 straps over each macro join them to the M6 straps above
# The halo keeps the core straps off the pin edges only, so that the rails above and below each macro keep their vias.
define_pdn_grid -name sram_grid -macro -cells {fakeregfile_128x64 fakeram7_128x64} -halo {1 0 1 0}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -pitch 2.4 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
