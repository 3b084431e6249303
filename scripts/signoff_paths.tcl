# Sign-off's timing of the ports in PATHS_PORTS, from the routed layout and
# sign-off's own extraction, in the timer that sign-off runs

source flow/config_route.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] { read_liberty $lib }
read_def $::env(PATHS_DEF)

set spef [lindex [glob $::env(PATHS_SIGNOFF)/parasitics/${corner}_*.spef] 0]
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

source scripts/port_paths.tcl
report_port_paths $::env(PATHS_REPORT) $::env(PATHS_PORTS)
