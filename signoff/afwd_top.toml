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
