include = "signoff/afwd_port.limits.toml"
design = "designs/afwd_port.json"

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
