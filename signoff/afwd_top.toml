include = "signoff/afwd_top.limits.toml"
design = "designs/afwd_top.json"
# The constraint audit traces paths from each of the top's 1,667 input pins alone, before and after the exceptions,
# at about 1.1 s a pin at SS whether or not the exceptions are read (runs/r12_closure.rst), so it needs about
# 80 minutes a mode, past three times the default time-out. Beside the rest of run 14 it took 1.8 s a pin (1,331 pins
# in 40 minutes in shift), about 110 minutes a mode against the 120 of patience 6, and the run was stopped before it
# ended. Patience 9 gives the audit 180 minutes a mode.
patience = 9

[files]
synth = "build/afwd_top/synth/synth.v"
def = "build/afwd_top/final/final.def"
gds = "build/afwd_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afwd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afwd_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "afwd_port"
lef = "build/afwd_port/abstract/afwd_port.lef"
lib = { slow = "build/afwd_port/abstract/afwd_port_slow.lib", typical = "build/afwd_port/abstract/afwd_port_typical.lib", fast = "build/afwd_port/abstract/afwd_port_fast.lib" }
gds = "build/afwd_port/final/final.gds"

# Scan pins are static in functional mode.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
what = "constant_output"
names = ["m_axis_tkeep*"]
reason = "every ejected beat is a whole 64-byte beat, so tkeep is all ones"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep*", "s_axis_tlast"]
reason = "a packet is framed by the length in its header, so the stream's tkeep and tlast are not read"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_bridge.request_toggle", "u_apb.u_registers.acknowledge_toggle", "u_apb.u_registers.core_ready", "u_apb.u_bridge.bridge_ready"]
reason = "the request and acknowledge toggles and each side's ready cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_bridge.command_addr", "u_apb.u_bridge.command_wdata", "u_apb.u_bridge.command_write"]
reason = "the command is held from its request toggle until the acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_registers.core_rdata", "u_apb.u_registers.core_error"]
reason = "read data and error are held from the acknowledge until the next request, and the bridge loads them on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "pcs_rx_rst_n_*", "pcs_tx_rst_n_*"]
to = ["u_port*.core_rst_n", "u_port*.pcs_rx_rst_n", "u_port*.pcs_tx_rst_n"]
modes = ["func"]
reason = "each port releases its resets through its own two-flop synchronizers, which the port's sign-off checks"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_apb.u_bridge.*"]
modes = ["func"]
reason = "core_rst_n clears the bridge's two-flop core flag at once and the flag is released through both flops on pclk; the flag holds back the acknowledge, withdraws the transfer and gates pready, so a flop that samples it as it falls is sampled again while it is still low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "the core and APB resets are released through two-flop synchronizers"
