# Sign-off of the tall layout's 1.1 GHz grade, release 1.9
# The same layout, netlist and benches as signoff/vocoder_tall.toml, with the core clock at 909 ps in the
# functional mode and the SRAM power of the faster access rate. Scan shift is the same at both grades.
include = ["signoff/vocoder_tall_1g1.limits.toml", "signoff/vocoder_block.toml", "signoff/vocoder_tall_layout.toml", "signoff/bumps_tall/base.toml"]
design = "design_1g1.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload: the landscape layout's goal at 1.1 GHz
[[goal]]
figure = "power_mw"
max = 60.7
