# tethys_demux floorplan

source flow/config.tcl
set out_dir $build_dir/floorplan
file mkdir $out_dir

# Design
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build_dir/synth/tethys_demux.v
link_design tethys_demux

# Cell area with every flop as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_masters [$master getName]]} {
        set master [$db findMaster [dict get $scan_masters [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The frozen die, with the core rounded down to whole rows and sites
set rows [expr {int(floor(($die_height - 2 * $core_margin_y) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(floor(($die_width - 2 * $core_margin_x) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
source flow/timing.tcl

set outline [open $out_dir/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.2f %.2f" $core_width $core_height]
puts $outline [format "die_um %.2f %.2f" $die_width $die_height]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/spares.tcl
source flow/grid.tcl

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/tethys_demux.odb
write_def $out_dir/tethys_demux.def
