# Sign-off of the vocoder engine at 1.0 GHz, release 1.4
# The chip's supply bumps stand on a 50 um grid, VDD and VSS alternating like a chessboard, at the offset
# that the integration notes give. signoff/vocoder_bumps.toml repeats the drop at the other offsets.
include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml", "signoff/vocoder_layout.toml", "signoff/bumps/base.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
