# Sign-off of the vocoder engine's 1.1 GHz grade, release 1.8
# The same layout, netlist and benches as signoff/vocoder.toml, with the core clock at 909 ps in the
# functional mode and the SRAM power of the faster access rate. Scan shift is the same at every grade.
include = ["signoff/vocoder_1g1.limits.toml", "signoff/vocoder_block.toml", "signoff/vocoder_layout.toml", "signoff/bumps/base.toml"]
design = "design_1g1.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Outline of release 1.6, which releases 1.7 and 1.8 keep: 20% below release 1.5's 41,655 um2
[[goal]]
figure = "die_area_um2"
max = 33324

# Power on the sustained workload, release 1.6's goal, which releases 1.7 and 1.8 keep: at most 1 mW above release 1.5's 59.7 mW
[[goal]]
figure = "power_mw"
max = 60.7
