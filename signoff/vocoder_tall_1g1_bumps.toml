# Static drop of the tall layout with the chip's bump grid at the other offsets that a top may choose
#   signoff run signoff/vocoder_tall_1g1_bumps.toml --only ir -D bumps=shift_x --out build/signoff/bumps_tall_1g1_shift_x
# and the same for shift_y, shift_xy, swap, swap_x, swap_y and swap_xy. make tall-bump-sources writes them.
include = ["signoff/vocoder_tall_1g1.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps_tall/$bumps.toml"]
name = "vocoder_tall_1g1"
design = "design_1g1.json"

[vars]
bumps = "shift_xy"

[files]
synth = "build/flow/synth.v"
def = "build/tall/final.def"
gds = "build/tall/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
