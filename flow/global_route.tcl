# Global route, repair on routed estimates, antennas

source flow/config_route.tcl
set out_dir $build_dir/route
file mkdir $out_dir
read_db $build_dir/cts/cts.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/timing_tree.tcl

# Capacity per layer
# Metal2 and Metal3 lose most, because they also reach the pins of the
# cells and the macros, which crowds the lower layers around them.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# The routed clock nets move the mean arrival that port delays count from
source flow/timing_tree.tcl
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -scenes slow -format end -group_path_count 5 > $out_dir/1_global_setup.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 > $out_dir/1_global_hold.rpt

# Repair on routed estimates
global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
repair_timing -recover_power 100 -skip_pin_swap -setup_margin $route_setup_margin
set_dont_use $hold_dont_use
repair_timing -hold
unset_dont_use $hold_dont_use
detailed_placement
global_route -end_incremental

# Antennas
# Diodes go in now, so that detailed routing starts from a clean count.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out_dir/1_global_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out_dir/1_global_paths.rpt

write_guides $out_dir/1_global.guide
write_db $out_dir/1_global.odb
write_def $out_dir/1_global.def
