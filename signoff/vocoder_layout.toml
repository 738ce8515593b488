# The layout of release 1.7 and its benches, which both clock grades sign off

[files]
synth = "build/flow/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.7 is a metal-only change of release 1.6: one spare flop and spare gates rewired, two revision bits
# moved, and the nets that they touch routed again on M1 to M7. The used spare flop takes the new register's
# name and is a new sink of a leaf net of the clock tree, so the clock tree check sees it under both names.
[frozen]
start = "build/releases/1.6/source/build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_registers_2_13", "u_core_regs.pcm_held$_SDFFE_PP0P_"]
reason = "a metal-only change of release 1.6: every cell, the fill and the clock tree stay as they were, except that the spare flop that holds the new STATUS bit takes the register's name (spare_registers_2_13 becomes u_core_regs.pcm_held) and joins a leaf net of the clock tree, and only signal nets on M1 to M7 are rewired and routed again"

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
built = "build/eco/views/vocoder.lef"

[[rebuilt]]
committed = "views/vocoder_*.lib"
built = "build/eco/views/vocoder_*.lib"
