# Filler cells and detailed route

source flow/config_route.tcl
set out_dir $build_dir/route
read_db $out_dir/1_global.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/timing_tree.tcl

# Filler cells
# They go in ahead of the router, which then keeps its wires clear of them.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $out_dir/2_detail_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter 64 -verbose 1

check_antennas -report_file $out_dir/2_detail_antennas.rpt

write_db $out_dir/2_detail.odb
write_def $out_dir/2_detail.def
