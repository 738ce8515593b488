# Sign-off of the vocoder engine
# The chip's supply bumps stand on a 50 um grid, VDD and VSS alternating like a chessboard, at the offset
# that the integration notes give. signoff/vocoder_bumps.toml repeats the drop at the other offsets.
include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps/base.toml"]
