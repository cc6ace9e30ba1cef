# Astern-FWD port partition: the specification's limits
kind = "block"
kit = "asap7"

# planned ceiling, twice the 25,000-cell estimate of one port
cells = 50000

# core_clk 1.06 GHz, on the gated pin core_clk and the free-running pin core_clk_aon
[[timing.clock]]
name = ["core_clk", "core_clk_aon"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

# PCS clocks from the PHY, 781.25 MHz
[[timing.clock]]
name = ["pcs_rx_clk", "pcs_tx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# scan shift only, 100 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# 1% of the 3% static drop budget; the top has the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# data flits per 1000 PCS cycles, lowest of both directions, in the sustained workload
[[goal]]
figure = "bench_link_data_permille"
min = 950

# worst wake-up of the gated port over all runs, core cycles from its rx write pointer moving
[[goal]]
figure = "bench_max_wake_cycles"
max = 6

# outline at RTL freeze: a 2:1 rectangle at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 12000
