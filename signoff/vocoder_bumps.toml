# Static drop with the chip's bump grid shifted by half a pitch from the hand-off offset
#   signoff run signoff/vocoder_bumps.toml --only ir -D bumps=shift_x --out build/signoff/bumps_shift_x
# and the same for shift_y and shift_xy. The sources are written by make bump-sources.
include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps/$bumps.toml"]
name = "vocoder"

[vars]
bumps = "shift_xy"
