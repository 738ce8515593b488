# Static drop of the released layout with the chip's bump grid at the other offsets that a top may choose
#   signoff run signoff/vocoder_bumps.toml --only ir -D bumps=shift_x --out build/signoff/bumps_shift_x
# and the same for shift_y, shift_xy, swap, swap_x, swap_y and swap_xy. make bump-sources writes them.
# signoff/vocoder_1g1_bumps.toml does the same for the 1.1 GHz grade.
include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps/$bumps.toml"]
name = "vocoder"
design = "design.json"

[vars]
bumps = "shift_xy"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
