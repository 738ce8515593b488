# Static drop of the tall layout with the chip's bump grid at the other offsets that a top may choose
#   signoff run signoff/vocoder_tall_bumps.toml --only ir -D bumps=shift_x --out build/signoff/bumps_tall_shift_x
# and the same for shift_y, shift_xy, swap, swap_x, swap_y and swap_xy. make tall-bump-sources writes them.
include = ["signoff/vocoder_tall.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps_tall/$bumps.toml"]
name = "vocoder_tall"
design = "design.json"

[vars]
bumps = "shift_xy"

[files]
synth = "build/flow/synth.v"
def = "build/tall/final.def"
gds = "build/tall/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
