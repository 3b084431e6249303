# Timing repair on the extracted routes of the changed layout

source flow/config_route.tcl
set out_dir $build_dir/route
read_db $out_dir/2_route.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/timing_tree.tcl

# Only the changed paths are repaired. Every cell of the start but the fill
# is locked and dont_touch, so that repair neither moves nor resizes it, and
# new buffers find their sites in the fill. The new cells are those of the
# edit list.
set block [ord::get_db_block]
set new_cells [dict create]
set handle [open $build_dir/cones.edits]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] in {cell register}} { dict set new_cells [lindex $line 1] 1 }
}
close $handle

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend held $inst
}
puts "eco: [llength $held] cells of the start held, [dict size $new_cells] new cells free"

set_dont_use $hold_dont_use
if {![run_hook routed_repair]} { error "eco: the routed repair hook did not run" }
unset_dont_use $hold_dont_use

foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_antennas -report_file $out_dir/3_repair_antennas.rpt

write_db $out_dir/3_repair.odb
write_def $out_dir/3_repair.def
