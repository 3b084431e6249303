# Sign-off of the flat tethys_demux macro at its 140 MHz grade, the grade
# that the layout is built for
include = ["signoff/tethys_demux_140.limits.toml", "signoff/tethys_demux_common.toml"]
design = "build/design/tethys_demux_140.json"
patience = 3

# The core period of the grade, for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.143" }
