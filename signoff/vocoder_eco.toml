# Sign-off of release 1.1 of the vocoder engine, an ECO on the routed database of release 1.0
# The RTL, benches, model and cases are the copy that make patches from eco/, and files.synth is that RTL
# synthesized with the settings of release 1.0, so equivalence proves the patched layout against the new RTL.
include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml", "signoff/bumps/base.toml",
  "signoff/eco_frozen.toml"]
name = "vocoder"
design = "build/eco/source/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Second testbenches of the same top
# The forced-stall bench sets the registered stall flags inside the design, which no port-level stimulus
# reaches in a channel-parallel pass, and the descriptor bench runs values outside their legal range.
[[extra_bench]]
top = "tb_forced_stall"
files = ["build/eco/source/tb/weight_source.sv", "build/eco/source/tb/mel_source.sv", "build/eco/source/tb/pcm_sink.sv", "build/eco/source/tb/tb_forced_stall.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1 +cases=build/eco/source/tests/cases", "+test=deep +seed=2 +cases=build/eco/source/tests/cases",
  "+test=rings +seed=3 +cases=build/eco/source/tests/cases"]

[[extra_bench]]
top = "tb_descriptor_limits"
files = ["build/eco/source/tb/weight_source.sv", "build/eco/source/tb/mel_source.sv", "build/eco/source/tb/pcm_sink.sv", "build/eco/source/tb/tb_descriptor_limits.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1 +cases=build/eco/source/tests/cases", "+seed=2 +cases=build/eco/source/tests/cases",
  "+seed=3 +cases=build/eco/source/tests/cases", "+seed=4 +cases=build/eco/source/tests/cases",
  "+seed=5 +cases=build/eco/source/tests/cases", "+seed=6 +cases=build/eco/source/tests/cases"]

# Targets of the ECO: a patch of tens of cells, in which no start cell moves or changes size
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Released views, committed by make release-views
[[rebuilt]]
committed = "views/vocoder.lef"
built = "build/eco/views/vocoder.lef"

[[rebuilt]]
committed = "views/vocoder_*.lib"
built = "build/eco/views/vocoder_*.lib"
