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

set report [open $::env(PATHS_REPORT) w]
foreach name $::env(PATHS_PORTS) {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        with_output_to_variable text [list report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 3]
        puts $report $text
    }
}
close $report
