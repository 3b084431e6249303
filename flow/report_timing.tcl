# Placed timing of the mode TIMING_MODE (func or shift), read as sign-off reads it

source flow/config.tcl
set mode $::env(TIMING_MODE)
set out_dir $build_dir/place
read_db $out_dir/4_repair.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report $out_dir/timing_$mode.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 3 >> $report
