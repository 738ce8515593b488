# Limits of the vocoder engine specification, tall layout for a portrait slot, flat ASAP7 block
# The same design in a second outline: width to height 1:1.4, at most 33,324 um2, the weight stream
# on the east edge, the mel input and APB on the north edge, the PCM output on the south edge. Clocks,
# modes, port budgets, layers, supply drop and SRAM power are those of the 1.0 GHz part.

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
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

# The portrait slot: at most 33,324 um2, height to width 1.4 within 1%
[[goal]]
figure = "die_area_um2"
max = 33324

[[goal]]
figure = "die_aspect_tall"
value = "die_height_um / die_width_um"
min = 1.386
max = 1.414
