# Sign-off of the tall layout at 1.0 GHz, release 1.9
# The portrait chip's supply bumps stand on the same 50 um grid as the landscape chip's, at the offset that
# the integration notes give. signoff/vocoder_tall_bumps.toml repeats the drop at the other offsets. The
# faults are planted from signoff/vocoder.toml alone, since both layouts share the RTL and the testbenches.
include = ["signoff/vocoder_tall.limits.toml", "signoff/vocoder_block.toml", "signoff/vocoder_tall_layout.toml", "signoff/bumps_tall/base.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload: the landscape layout's goal at 1.0 GHz
[[goal]]
figure = "power_mw"
max = 55.5
