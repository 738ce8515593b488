# The layout of release 1.3 and its benches, which both clock grades sign off

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 1.3 is a new layout of the release 1.2 RTL, closed at the 1.1 GHz grade. It must keep the block's
# boundary and its supply straps as release 1.2 gave them, so the chip's abstract and bump plan stand unchanged.
[frozen]
start = "build/releases/1.2/source/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a new layout inside the boundary of release 1.2; placement, clock tree and M1 to M7 are rebuilt for the faster clock"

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

# Released views, committed by make release-views
[[rebuilt]]
committed = "views/vocoder.lef"
built = "build/flow/views/vocoder.lef"

[[rebuilt]]
committed = "views/vocoder_*.lib"
built = "build/flow/views/vocoder_*.lib"
