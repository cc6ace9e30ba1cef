# Astern-FWD top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the top's own logic as corrected after trial synthesis (100,000 cells; first estimate 20,000)
cells = 200000

# core_clk 1.06 GHz from the chip PLL
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

# PCS clocks from each port's PHY, 781.25 MHz
[[timing.clock]]
name = ["pcs_rx_clk_*", "pcs_tx_clk_*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# APB clock, 100 MHz
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift only, 100 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingress and ejection streams on core_clk
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

# PCS words on each port's PCS clocks
[[timing.port]]
name = ["pcs_rx_data_*", "pcs_rx_kind_*", "pcs_tx_data_*", "pcs_tx_kind_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# APB on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# 2% of the 3% static drop budget; each port has the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM is counted at 2 mW
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_128x64 = 2.0

# data flits per 1000 PCS cycles, lowest over the 8 ports and both directions, in the sustained workload
[[goal]]
figure = "bench_link_data_permille"
min = 950

# Wake-up (at most 6 core cycles) and relay latency (at most 9) are counted between events inside the ports, where
# the sign-off's bench may not reach, so the project's own timing bench holds the top to them. The port's wake-up
# is a goal of the port's limits, where its bench sees both events at the pins.

# outline at RTL freeze: eight 58% ports, their transit columns and the spine, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 173000
