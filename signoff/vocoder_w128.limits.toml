# Limits of the vocoder engine specification, derivative with 128-bit weight macros, flat ASAP7 block
# The same function in release 1.8's landscape slot, with each weight bank built from 256x128 macros
# (four per bank, eight in all) in place of the 256x256. Clocks, modes, port budgets, layers and supply
# drop are those of the 1.0 GHz part. A 256x128 macro is taken at 2.4 mW: the specification's 1.5 mW at
# 64 bits and 4.0 mW at 256 bits, both 256 words, interpolated in width (2.33 mW) and rounded up.

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeram_256x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "mel_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pcm_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained workload
[[goal]]
figure = "bench_lane_busy_pct"
min = 85

# Release 1.8's landscape slot: at most 33,324 um2, width to height 1.4 within 1%
[[goal]]
figure = "die_area_um2"
max = 33324

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.386
max = 1.414
