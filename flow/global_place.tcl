# Global placement

source flow/config.tcl
set out_dir $build_dir/place
file mkdir $out_dir
read_db $build_dir/floorplan/tethys_demux.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/timing.tcl

global_placement -timing_driven -routability_driven -density $place_density

# Read capture at the macro pins
# The macros' clock-to-output leaves little of the cycle for the wire to the
# capture flops, which placement pulls toward their readers. Each capture flop
# is moved in front of its data output, just outside the keep-out, and
# detailed placement later settles it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $macro_master} continue
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + round(($macro_halo_y + $row_height) * $dbu)}]
    } else {
        set y [expr {[$box yMin] - round(($macro_halo_y + 2 * $row_height) * $dbu)}]
    }
    foreach iterm [$macro getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [$load getInst] eq $macro} continue
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D"} {
                    set pin [$iterm getBBox]
                    $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
                    incr moved
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                    }
                }
            }
        }
    }
}
puts "capture: $moved flops moved to the macro pins"

write_db $out_dir/1_global.odb
write_def $out_dir/1_global.def
