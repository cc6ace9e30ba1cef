# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins
# Shift holds test mode and the scan enable high, so every clock mux passes scan_clk, every clock gate is open and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their derates are doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# scan chain pins
# The tester takes 40% of the shift period on each side.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# other pins
# The other pins, resets included, are held while the chains shift. They are timed on scan_clk with the same budget,
# so that no register is left without a constraint.
set held_inputs [get_ports -filter "direction == input" {*_rst_n* presetn pcs_rx_data_* pcs_rx_kind_* s_axis_* m_axis_*
    apb_*}]
set held_outputs [get_ports -filter "direction == output" {pcs_tx_* s_axis_* m_axis_* apb_*}]
set_input_delay {*}$outside -max 4000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max 4000 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
