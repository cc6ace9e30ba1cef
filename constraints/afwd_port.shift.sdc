# Port partition, scan shift mode

source /opt/signoff/sdc.tcl

# scan clock
# In shift the top's clock muxes put scan_clk on every clock pin of the port.
create_clock -name scan_clk -period 10000 [get_ports {core_clk core_clk_aon pcs_rx_clk pcs_tx_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins
# Shift holds test mode and the scan enable high, which bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# scan chain pins
# Half of the shift period is left to the top and the tester on each side.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# other pins
# The other pins, resets included, are held while the chains shift. They are timed on scan_clk with the same budget,
# so that no register is left without a constraint.
set held_inputs [get_ports -filter "direction == input" {*_rst_n pcs_rx_data[*] pcs_rx_kind[*] inj_* xin_* rxo_* crd_*
    cfg_* wake_*}]
set held_outputs [get_ports -filter "direction == output" {pcs_* inj_* xin_* rxo_* crd_* sts_* wake_*}]
set_input_delay {*}$outside -max 5000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max 5000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
