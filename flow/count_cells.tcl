# Cells per unit of the netlist NETLIST, written to the table CELL_COUNTS

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design tethys_demux

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Units are the top level's instances. The six macro wrappers count as one
# unit, and cells outside every instance as top level.
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^([^.]+)\.} $name -> unit]} { set unit top }
    regsub {^g_(record|profile)\[\d\]$} $unit tethys_sram unit
    if {![dict exists $counts $unit]} { dict set counts $unit {cells 0 flops 0 area 0.0 scan_area 0.0} }
    set scan_master $master
    if {[dict exists $scan_masters [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_masters [$master getName]]]
        dict with counts $unit { incr flops }
    }
    dict with counts $unit {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight] / $dbu / $dbu}]
    }
}

set table [open $::env(CELL_COUNTS) w]
puts $table [format "%-22s %8s %8s %12s %12s" unit cells flops area_um2 scan_area_um2]
set total {cells 0 flops 0 area 0.0 scan_area 0.0}
foreach unit [lsort [dict keys $counts]] {
    set row [dict values [dict get $counts $unit]]
    puts $table [format "%-22s %8d %8d %12.0f %12.0f" $unit {*}$row]
    foreach field {cells flops area scan_area} value $row { dict set total $field [expr {[dict get $total $field] + $value}] }
}
puts $table [format "%-22s %8d %8d %12.0f %12.0f" total {*}[dict values $total]]
close $table
