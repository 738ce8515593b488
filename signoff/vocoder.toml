# Sign-off of the vocoder engine at 1.0 GHz, release 1.8
# The chip's supply bumps stand on a 50 um grid, VDD and VSS alternating like a chessboard, at the offset
# that the integration notes give. signoff/vocoder_bumps.toml repeats the drop at the other offsets.
include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml", "signoff/vocoder_layout.toml", "signoff/bumps/base.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Outline of release 1.6, which releases 1.7 and 1.8 keep: 20% below release 1.5's 41,655 um2
[[goal]]
figure = "die_area_um2"
max = 33324

# Power on the sustained workload, release 1.6's goal, which releases 1.7 and 1.8 keep: at most 1 mW above release 1.5's 54.5 mW
[[goal]]
figure = "power_mw"
max = 55.5

# Faults of the SRAM clock gates, each of which the forced-stall testbench's SRAM clock assertions must catch.
# Both grades share the RTL and the testbenches, so they are planted from this configuration only.
[[fault]]
name = "macro_gate_always_on"
patch = "tests/faults/macro_gate_always_on.patch"
command = "make forced-stall"
says = "1 macro clock edges at a clk edge with ce_in 0, test_enable 0"

[[fault]]
name = "macro_gate_read_term"
patch = "tests/faults/macro_gate_read_term.patch"
command = "make forced-stall"
says = "0 macro clock edges at a clk edge with ce_in 1, test_enable 0"

[[fault]]
name = "macro_gate_test_enable"
patch = "tests/faults/macro_gate_test_enable.patch"
command = "make forced-stall"
says = "0 macro clock edges at a clk edge with ce_in 0, test_enable 1"

# Faults of STATUS.PCM_HELD, each of which the pcm_held test of the top-level testbench must catch in the
# four-state simulator. A dropped reset leaves the bit unknown from power-up, which the first STATUS read shows.
[[fault]]
name = "pcm_held_set_dropped"
patch = "tests/faults/pcm_held_set_dropped.patch"
command = "make pcm-held"
says = "the read after one placed on a held beat: register 008 reads"

[[fault]]
name = "pcm_held_start_clear_dropped"
patch = "tests/faults/pcm_held_start_clear_dropped.patch"
command = "make pcm-held"
says = "after a placed START: register 008 reads"

[[fault]]
name = "pcm_held_reset_clear_dropped"
patch = "tests/faults/pcm_held_reset_clear_dropped.patch"
command = "make pcm-held"
says = "read of 008 gave unknown bits 00000X00"
