# Sign-off of the flat tethys_demux macro at the specification's 120 MHz,
# on the layout that is built and signed off at 140 MHz
include = ["signoff/tethys_demux.limits.toml", "signoff/tethys_demux_common.toml"]
design = "design.json"
patience = 3

# The core period of the grade, for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

# Release 1.1: power at the workload 15% below release 1.0's 29.38 mW
[[goal]]
figure = "power_mw"
max = 25.0
