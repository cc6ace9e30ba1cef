include = "signoff/afwd_top.limits.toml"
design = "designs/afwd_top.json"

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
