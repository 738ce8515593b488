# Limits of the vocoder engine specification, 1.2 GHz speed grade, flat ASAP7 block
# The grade shares the outline, ports and modes of the 1.0 GHz part. The port budgets stay in
# picoseconds, because the neighbours' delays do not scale with this clock, and the SRAM power
# scales with the access rate.

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.8
macro_mw.fakeram_256x64 = 1.8

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# Outline fixed at RTL freeze: 1.4:1 at 53% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 41655
