# Full setup and hold paths of the named ports into one report
proc report_port_paths {file names} {
    set report [open $file w]
    foreach name $names {
        set port [get_ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            with_output_to_variable text [list report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 3]
            puts $report $text
        }
    }
    close $report
}
