# Sign-off of release 1.0 of the vocoder engine, the start of every ECO
# The chip's supply bumps stand on a 50 um grid, VDD and VSS alternating like a chessboard, at the offset
# that the integration notes give. signoff/vocoder_bumps.toml repeats the drop at the other offsets.
include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps/base.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Second testbenches of the same top
# The forced-stall bench sets the registered stall flags inside the design, which no port-level stimulus
# reaches in a channel-parallel pass, and the descriptor bench runs values outside their legal range.
[[extra_bench]]
top = "tb_forced_stall"
files = ["tb/weight_source.sv", "tb/mel_source.sv", "tb/pcm_sink.sv", "tb/tb_forced_stall.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1", "+test=deep +seed=2", "+test=rings +seed=3"]

[[extra_bench]]
top = "tb_descriptor_limits"
files = ["tb/weight_source.sv", "tb/mel_source.sv", "tb/pcm_sink.sv", "tb/tb_descriptor_limits.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4", "+seed=5", "+seed=6"]
