include = "signoff/afwd_port.limits.toml"
design = "designs/afwd_port.json"

# The gated core_clk pin and core_clk_aon come from one root at the top, with a fixed phase.
related_clocks = [["core_clk", "core_clk_aon"]]

[files]
synth = "build/afwd_port/synth/synth.v"
def = "build/afwd_port/final/final.def"
gds = "build/afwd_port/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afwd_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afwd_port.shift.sdc"]

# Partition pins: every core-bus pin is registered at the edge, so 60% of the period is left outside.
[[timing.port]]
name = ["pcs_rx_data*", "pcs_rx_kind*", "pcs_tx_data*", "pcs_tx_kind*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan is stitched in layout, and the inferred clock gates' test enables are joined to scan_en there.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the clock gates' test enables are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shifted bit for half a cycle where a scan chain crosses to another clock branch"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]"]
reason = "the configuration registers take at most six bits of write data (NODE_ID), and the bus is a byte wide"

# PCS FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray_q*", "u_tx_fifo.write_gray_q*", "u_tx_fifo.read_gray_q*"]
reason = "FIFO pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry*.data_q*", "u_rx_fifo.g_entry*.kind_q*", "u_tx_fifo.memory_data_q*", "u_tx_fifo.memory_kind_q*"]
reason = "FIFO words are held until the synchronized write pointer shows them to the read side"

# resets
[[crossing]]
scheme = "other"
from = ["rx_read_clear_n", "u_tx_write_reset.u_sync.stage2_q", "pcs_rx_rst_n", "pcs_tx_rst_n"]
to = ["u_rx_write_clear.u_clear.*", "u_tx_read_clear.u_clear.*", "u_rx_write_reset.u_clear.*", "u_tx_read_reset.u_clear.*"]
modes = ["func"]
reason = "the core side of a PCS FIFO clears the PCS side's pointer clear at once, and through it, or the PCS reset pin, the PCS side's two-flop reset synchronizer; the PCS side leaves each through both flops on its own clock, and its registers reset synchronously behind them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_write_reset.u_clear.u_second", "u_tx_read_reset.u_clear.u_second"]
gated_by = ["rx_read_clear_n", "u_tx_write_reset.u_sync.stage2_q"]
modes = ["func"]
reason = "the core side of a PCS FIFO sees the PCS side's reset state through a two-flop synchronizer, which its own reset clears at once"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcs_rx_rst_n", "pcs_tx_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in the domains that it resets"
