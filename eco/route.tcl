# Detailed route of the changed nets, antennas, fill and supplies

source flow/config_route.tcl
set out_dir $build_dir/route
read_db $out_dir/1_edit.odb

# Only nets without wires are routed; the rest keep theirs.
detailed_route -output_drc $out_dir/2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter 64 -verbose 1

# Antennas
# Long new nets can break the ratio; diodes go in and their nets are routed
# again, at most three times.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $out_dir/2_route_antennas.rpt]
    puts "eco: antenna round $round, $violations violations"
    if {$violations == 0} break
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $out_dir/2_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter 64 -verbose 1
}

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/2_route.odb
write_def $out_dir/2_route.def
