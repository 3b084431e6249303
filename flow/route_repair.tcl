# Timing repair on the extracted routes

source flow/config_route.tcl
set out_dir $build_dir/route
read_db $out_dir/2_detail.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/timing_tree.tcl

# Limits, setup and hold, with the margins of flow/config_route.tcl. Only the
# router's own repair extracts, routes the changed nets again and keeps the
# filler cells legal, so without it the routed design passes on unchanged.
set_dont_use $hold_dont_use
run_hook routed_repair
unset_dont_use $hold_dont_use

check_placement -verbose
check_antennas -report_file $out_dir/3_repair_antennas.rpt

write_db $out_dir/3_repair.odb
write_def $out_dir/3_repair.def
