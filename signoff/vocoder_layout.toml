# The layout of release 1.8 and its benches, which every clock grade signs off

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 1.8 is a new layout in release 1.7's slot. A chip that took release 1.7 keeps its floorplan,
# wiring and supply grid, so the new layout keeps 1.7's ports, pin shapes and order, outline, and the M8
# and M9 straps with the V8 vias between them, which the chip's grid and bumps meet.
[frozen]
start = "build/releases/1.7/source/build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a new layout of release 1.7's function in its slot: the chip's floorplan, wiring and supply grid meet the block at its ports, pins, outline and top straps, so these stay as release 1.7 has them, and placement, clock tree, scan chains, spares and routing on M1 to M7 are new"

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
