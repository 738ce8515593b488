# Static drop of the released layout at the other bump offsets, for the 1.1 GHz grade: its SRAM power, and
# the workload's activity at its period
#   signoff run signoff/vocoder_1g1_bumps.toml --only ir -D bumps=shift_x --out build/signoff/bumps_shift_x_1g1
include = ["signoff/vocoder_1g1.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps/$bumps.toml"]
name = "vocoder_1g1"
design = "design_1g1.json"

[vars]
bumps = "shift_xy"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
