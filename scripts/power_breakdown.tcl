# Sign-off power of the workload by class and by unit, in OpenROAD

source flow/config.tcl
set signoff_dir $::env(BREAKDOWN_SIGNOFF)
set report $::env(BREAKDOWN_REPORT)

# Sign-off's own database of the layout, as its power check read it
read_db $signoff_dir/layout/final.odb
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/${macro_master}_typ_1p20V_25C.lib
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef [glob -nocomplain $signoff_dir/parasitics/typ*.spef]
if {[llength $spef] != 1} {
    error "breakdown: no typical SPEF in $signoff_dir/parasitics"
}
read_spef [lindex $spef 0]

# Sign-off's power of each instance
set table [open $signoff_dir/power/instances.tsv]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "breakdown: unexpected header in instances.tsv: $header"
}
array set power {}
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        error "breakdown: unparsed line in instances.tsv: $line"
    }
    set power([lindex $fields 0]) [lrange $fields 2 4]
}
close $table
set block [ord::get_db_block]
if {[array size power] != [llength [$block getInsts]]} {
    error "breakdown: instances.tsv has [array size power] instances, the layout [llength [$block getInsts]]"
}

# Clock network from the clock ports
# Each cell is put at its level: the planned roots and trunk, buffers ahead
# of the clock gates (region trees, or leaves where they drive registers
# without a gate), the gates, and buffers behind the gates.
array set level {}
set pending {}
foreach port {clk ring_clk} {
    lappend pending [list [[$block findBTerm $port] getNet] 0]
}
while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {lgcp} $master]} {
            set class gates
            set below 1
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set class [expr {$gated ? "behind_gates" : "tree_ahead_of_gates"}]
            set below $gated
        } else {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[info exists level($name)]} continue
        if {[regexp {^clock_(root|trunk)_} $name]} {
            set class roots_and_trunk
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
                    && [regexp {dfrbp|dllr} [[[$load getInst] getMaster] getName]]} {
                    if {$class eq "tree_ahead_of_gates"} { set class leaf_without_gate }
                    if {$class eq "behind_gates"} { set class leaf_behind_gates }
                }
            }
            lappend pending [list [$output getNet] $below]
        }
        set level($name) $class
    }
}

# Class of every instance
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+|g_[a-z]+\[\d+\])\.} $name -> unit]} { return $unit }
    return top_level
}
array set class_of {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[info exists level($name)]} {
        set class clock_$level($name)
    } elseif {$master eq $macro_master} {
        set class sram_macros
    } elseif {[regexp {dfrbp|dllr} $master]} {
        set class registers
    } elseif {[regexp {^(rebuffer|fanout|load_slew|max_cap|split|wire)} $name]} {
        set class repair_buffers
    } elseif {[regexp {^hold} $name]} {
        set class hold_cells
    } elseif {[regexp {^(input|output|port_buffer)} $name]} {
        set class port_buffers
    } else {
        set class logic
    }
    set class_of($name) $class
}

# Register clock pins
# A register's power with only its clock moving: every other pin of the
# registers is held still, and the registers are timed again.
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {$class_of([string map {\\ {}} [get_full_name $inst]]) eq "registers"} { lappend registers $inst }
}
# Sign-off's activity file fills an array in its own namespace
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} continue
        lappend still $pin
    }
}
set_power_activity -pins $still -activity 0 -duty 0
set clock_pins 0.0
foreach inst $registers {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    set clock_pins [expr {$clock_pins + $internal}]
}

# Sums by class and by unit
array set by_class {}
array set by_unit {}
array set count {}
set totals {0.0 0.0 0.0}
foreach name [array names class_of] {
    set class $class_of($name)
    if {$class eq "logic" && [regexp {^(FILLER|ANTENNA|TAP|scan_en_buffer|reset|scan_out_gate)} $name]} {
        set class [expr {[regexp {^(FILLER|ANTENNA|TAP)} $name] ? "fill_and_antenna" : "scan_and_reset_trees"}]
    }
    set key "$class [unit_of $name]"
    lassign $power($name) internal switching leakage
    foreach array_name {by_class by_unit} index [list $class $key] {
        upvar 0 $array_name sums
        if {![info exists sums($index)]} { set sums($index) {0.0 0.0 0.0} }
        lassign $sums($index) a b c
        set sums($index) [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
    }
    incr count($class)
    lassign $totals a b c
    set totals [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
}

set out [open $report w]
puts $out [format "%-28s %7s %9s %9s %9s %9s" class cells internal_mw switching_mw leakage_mw total_mw]
foreach class [lsort [array names by_class]] {
    lassign $by_class($class) a b c
    puts $out [format "%-28s %7d %9.3f %9.3f %9.3f %9.3f" $class $count($class) [expr {$a * 1e3}] [expr {$b * 1e3}] [expr {$c * 1e3}] [expr {($a + $b + $c) * 1e3}]]
}
lassign $totals a b c
puts $out [format "%-28s %7d %9.3f %9.3f %9.3f %9.3f" total [array size class_of] [expr {$a * 1e3}] [expr {$b * 1e3}] [expr {$c * 1e3}] [expr {($a + $b + $c) * 1e3}]]
puts $out [format "register_clock_pins %.3f mW (internal power with only the clock moving, within registers)" [expr {$clock_pins * 1e3}]]
puts $out ""
puts $out [format "%-28s %-18s %9s" class unit total_mw]
foreach key [lsort [array names by_unit]] {
    lassign $by_unit($key) a b c
    puts $out [format "%-28s %-18s %9.3f" {*}$key [expr {($a + $b + $c) * 1e3}]]
}
close $out
puts "breakdown: [array size class_of] instances, [array size level] in the clock network"
