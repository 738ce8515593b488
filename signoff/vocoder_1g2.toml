# Sign-off of the vocoder engine's 1.2 GHz grade, release 1.8
# The same layout, netlist and benches as signoff/vocoder.toml, with the core clock at 833 ps in the
# functional mode and the SRAM power of the faster access rate. Scan shift is the same at every grade.
include = ["signoff/vocoder_1g2.limits.toml", "signoff/vocoder_block.toml", "signoff/vocoder_layout.toml", "signoff/bumps/base.toml"]
design = "design_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Outline of release 1.6, which releases 1.7 and 1.8 keep
[[goal]]
figure = "die_area_um2"
max = 33324

# Power on the sustained workload: the 1.1 GHz grade's goal of 60.7 mW scaled by 1.2/1.1
[[goal]]
figure = "power_mw"
max = 66.2
