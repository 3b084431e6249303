# Detailed route of the changed nets, with antennas cured by metal alone
#
# The router keeps every sound wire, so only the nets that lost theirs are
# routed. Antenna violations are cured with bridges, because a diode is a
# cell. The fill stays as it is.

source flow/config_route.tcl
set out_dir $build_dir/route
read_db $out_dir/1_edit.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

detailed_route -output_drc $out_dir/2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -bridge_antennas -droute_end_iter 64 -verbose 1

set violations [check_antennas -report_file $out_dir/2_route_antennas.rpt]
puts "eco: antenna violations $violations"
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
    repair_antennas $antenna_cell -jumper_only
    detailed_route -output_drc $out_dir/2_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -bridge_antennas -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file $out_dir/2_route_antennas.rpt]
    puts "eco: antenna violations $violations after bridge round $round"
}

# A metal-only change adds no cell
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { error "eco: routing changed the cell count from $cells_before to $cells_after" }
global_connect

write_db $out_dir/2_route.odb
write_def $out_dir/2_route.def
