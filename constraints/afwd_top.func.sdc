# Top level, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# pcs clocks, one pair for each port
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name pcs_rx_clk_$port -period 1280 [get_ports pcs_rx_clk_$port]
  create_clock -name pcs_tx_clk_$port -period 1280 [get_ports pcs_tx_clk_$port]
}
set_clock_uncertainty -setup 38.4 [get_clocks {pcs_rx_clk_* pcs_tx_clk_*}]
set_clock_uncertainty -hold 8 [get_clocks {pcs_rx_clk_* pcs_tx_clk_*}]

# test pins
# Scan is off in functional mode, so the clock muxes pass the functional clocks, every clock gate follows its enable
# and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ingress and ejection streams
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 420 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 380 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# scan pins
# The scan pins are static in functional mode, so they get a nominal 100 ps outside, and the chains' wiring and the
# scan enable's tree get the rest of the period.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The clock muxes pass the functional clocks in this mode, so scan_clk reaches only their unselected inputs. Its delay
# only keeps the pin from counting as unconstrained.
set_input_delay {*}$outside -max 100 [get_ports scan_clk]
set_input_delay {*}$outside -min 0 [get_ports scan_clk]

# pcs words of each port
foreach port {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival pcs_rx_clk_$port]
  set_input_delay {*}$outside -max 640 [get_ports "pcs_rx_data_$port\[*\] pcs_rx_kind_$port\[*\]"]
  set_input_delay {*}$outside -min 0 [get_ports "pcs_rx_data_$port\[*\] pcs_rx_kind_$port\[*\]"]
  set outside [at_mean_arrival pcs_tx_clk_$port]
  set_output_delay {*}$outside -max 640 [get_ports "pcs_tx_data_$port\[*\] pcs_tx_kind_$port\[*\]"]
  set_output_delay {*}$outside -min 0 [get_ports "pcs_tx_data_$port\[*\] pcs_tx_kind_$port\[*\]"]
}

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# apb handshake crossings
# Requests and acknowledges cross as toggles through two-flop synchronizers, and the address, data and read data that
# they qualify are held until the toggle has been seen, so both directions are bounded to one core period and have
# no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# asynchronous resets
# In this mode each reset pin reaches the logic only through two-flop synchronizers, here and in the ports, so its
# path is bounded to one core period and has no hold check. The two flops of the APB bridge's core flag are cleared by
# core_rst_n directly, so the bound and the missing hold check also stand for their recovery and removal. The flag
# gates apb_pready, and its clear reaches that pin through the flop's clear arc, which is not a timed path.
# The input delays name each reset's home clock only so that no endpoint is left unconstrained.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
foreach port {0 1 2 3 4 5 6 7} {
  set_input_delay 0 -clock pcs_rx_clk_$port [get_ports pcs_rx_rst_n_$port]
  set_input_delay 0 -clock pcs_tx_clk_$port [get_ports pcs_tx_rst_n_$port]
}
set reset_inputs [get_ports {core_rst_n presetn pcs_rx_rst_n_* pcs_tx_rst_n_*}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
# A port's timing view counts the port's own clock trees into the setup of its reset pins, up to 250 ps of the
# always-on tree at SS, which the bound above leaves out inside the port. The ports' reset pins are bound to 690 ps,
# so that the resets reach the ports' synchronizers within the period.
set_max_delay 690 -ignore_clock_latency -from $reset_inputs \
  -to [get_pins {u_port*/core_rst_n u_port*/pcs_rx_rst_n u_port*/pcs_tx_rst_n}]
set_false_path -hold -from $reset_inputs
