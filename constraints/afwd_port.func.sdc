# Port partition, functional mode

source /opt/signoff/sdc.tcl

# core clock
# The gated pin and the free-running pin come from one root at the top, so the two clocks are left synchronous.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name core_clk_aon -period 943 [get_ports core_clk_aon]
set_clock_uncertainty -setup 28.3 [get_clocks {core_clk core_clk_aon}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk core_clk_aon}]
# The top drives both pins from the net ahead of the region's clock gate, core_clk_aon through a leg of buffers that
# stands for the gate, and the port's always-on tree is lengthened to its gated tree's insertion. The leg is set at
# SS and comes up to 31 ps later than the gate at FF (late against early), so paths from the gated tree into
# always-on registers keep 42 ps more hold margin, and paths the other way 12 ps for the pin that comes early.
set_clock_uncertainty -hold -from [get_clocks core_clk] -to [get_clocks core_clk_aon] 50
set_clock_uncertainty -hold -from [get_clocks core_clk_aon] -to [get_clocks core_clk] 20

# pcs clocks
create_clock -name pcs_rx_clk -period 1280 [get_ports pcs_rx_clk]
create_clock -name pcs_tx_clk -period 1280 [get_ports pcs_tx_clk]
set_clock_uncertainty -setup 38.4 [get_clocks {pcs_rx_clk pcs_tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {pcs_rx_clk pcs_tx_clk}]

# test pins
# Scan is off in functional mode, which selects the synchronized resets and the functional flop inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# pcs receive words
set outside [at_mean_arrival pcs_rx_clk]
set_input_delay {*}$outside -max 640 [get_ports {pcs_rx_data[*] pcs_rx_kind[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pcs_rx_data[*] pcs_rx_kind[*]}]

# pcs transmit words
set outside [at_mean_arrival pcs_tx_clk]
set_output_delay {*}$outside -max 640 [get_ports {pcs_tx_data[*] pcs_tx_kind[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pcs_tx_data[*] pcs_tx_kind[*]}]

# core bus on the gated clock
# Every partition pin is registered at its edge, so 60% of the period (566 ps) is left to the top.
set core_inputs [get_ports -filter "direction == input" {inj_* xin_* rxo_* crd_* wake_* scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {inj_* xin_* rxo_* crd_* sts_depth[*] sts_idle sts_drops[*]
    wake_transit wake_sprayer scan_out[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 566 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 566 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# core bus on the free-running clock
set aon_inputs [get_ports -filter "direction == input" cfg_*]
set aon_outputs [get_ports {wake_req sts_link_up}]
set outside [at_mean_arrival core_clk_aon]
set_input_delay {*}$outside -max 566 $aon_inputs
set_input_delay {*}$outside -min 0 $aon_inputs
set_output_delay {*}$outside -max 566 $aon_outputs
set_output_delay {*}$outside -min 0 $aon_outputs

# scan enable
# The scan enable is held low in this mode and is static in the other, so it gets a nominal 100 ps outside. The flow
# leaves it free, which times its buffer tree.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# receive FIFO crossings
# The write pointer crosses in Gray code through two-flop synchronizers, and the words it points at are held until the
# read side has seen it, so both directions are bounded to one core period and have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pcs_rx_clk] -to [get_clocks {core_clk core_clk_aon}]
set_false_path -hold -from [get_clocks pcs_rx_clk] -to [get_clocks {core_clk core_clk_aon}]
# Only the read side's reset returns. It clears the write pointer's two-flop clear synchronizer on pcs_rx_clk at once,
# so the same bound and the missing hold check stand for the clears' recovery and removal. No read pointer returns, because the
# far node can't be held off.
set_max_delay 943 -ignore_clock_latency -from [get_clocks {core_clk core_clk_aon}] -to [get_clocks pcs_rx_clk]
set_false_path -hold -from [get_clocks {core_clk core_clk_aon}] -to [get_clocks pcs_rx_clk]

# transmit FIFO crossings
# The write pointer crosses to pcs_tx_clk in Gray code through two-flop synchronizers, and the words are held until it
# has been seen, so the crossing is bounded to one core period and has no hold check. The write side's reset clears
# the read pointer's two-flop clear synchronizer on pcs_tx_clk at once, and the bound stands for the clears' recovery
# and removal.
set_max_delay 943 -ignore_clock_latency -from [get_clocks {core_clk core_clk_aon}] -to [get_clocks pcs_tx_clk]
set_false_path -hold -from [get_clocks {core_clk core_clk_aon}] -to [get_clocks pcs_tx_clk]
# The read pointer and the transmit reset return through two-flop synchronizers on the core clocks, bounded in the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pcs_tx_clk] -to [get_clocks {core_clk core_clk_aon}]
set_false_path -hold -from [get_clocks pcs_tx_clk] -to [get_clocks {core_clk core_clk_aon}]

# asynchronous resets
# In this mode each reset pin reaches the logic only through its two-flop synchronizers, so its path is bounded to
# one core period and has no hold check. The PCS reset pins also clear the PCS sides' synchronizers at once, and the
# bound stands for those clears' recovery and removal.
# The input delays name each reset's home clock only so that no endpoint is left unconstrained.
set_input_delay 0 -clock core_clk_aon [get_ports core_rst_n]
set_input_delay 0 -clock pcs_rx_clk [get_ports pcs_rx_rst_n]
set_input_delay 0 -clock pcs_tx_clk [get_ports pcs_tx_rst_n]
set reset_inputs [get_ports {core_rst_n pcs_rx_rst_n pcs_tx_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
