# The tall layout of release 1.9 and its benches, which its 1.0 GHz part and 1.1 GHz grade sign off
# The tall layout is release 1.8's synthesized netlist laid out again for a portrait slot. It reads the
# landscape layout's netlist as it is, and is its slot's first release, so it has no [frozen] start.

[files]
synth = "build/flow/synth.v"
def = "build/tall/final.def"
gds = "build/tall/final.gds"

# Second testbenches of the same top, as the landscape layout runs them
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

# Released views of the tall layout, committed by make tall-release-views
[[rebuilt]]
committed = "views/tall/vocoder.lef"
built = "build/tall/views/vocoder.lef"

[[rebuilt]]
committed = "views/tall/vocoder_*.lib"
built = "build/tall/views/vocoder_*.lib"
