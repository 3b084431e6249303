# Scan stitching by location

source flow/config.tcl
set out_dir $build_dir/place
read_db $out_dir/1_global.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scan_cells [dict values $scan_masters]

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc pin_center {port} {
    global block dbu
    set box [[$block findBTerm $port] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Scan flops on one clock edge
# Spare flops stay out of the chains, with their scan pins tied like every
# other input, so that the delivered chains and their patterns do not change
# when a metal-only change takes one.
proc scan_flops {args} {
    global scan_cells spare_prefix
    set flops {}
    foreach register [all_registers -edge_triggered {*}$args] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match $spare_prefix* [$inst getName]]} continue
        if {[[$inst getMaster] getName] in $scan_cells} { lappend flops $inst }
    }
    return $flops
}

# Boustrophedon order over stripes of the given height
# The flops are taken by clock net and square tile, in the order of the
# group's centre along a serpentine of tiles, and each group in stripes. Only
# the flops that the clock port drives directly are spread over many tiles,
# and each tile of them is a group of its own. Neighbours in a chain then
# mostly share a clock gate. Neighbours on different gated branches see the
# skew and derates of both, and padding their hold took about 900 delay cells.
proc serpentine {flops stripe} {
    global scan_tile
    set groups [dict create]
    foreach flop $flops {
        lassign [center $flop] x y
        set tile_row [expr {int($y / $scan_tile)}]
        set tile [expr {int($x / $scan_tile)}]
        set clock [[$flop findITerm CLK] getNet]
        set group [list [$clock getName]]
        if {[llength [$clock getBTerms]]} { lappend group $tile_row $tile }
        dict lappend groups $group [list $x $y $flop]
    }
    set keyed {}
    dict for {group members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / [llength $members]}]
        set tile_row [expr {int($y / $scan_tile)}]
        set tile [expr {($tile_row % 2 ? -1 : 1) * $x}]
        foreach item $members {
            lassign $item x y flop
            set band [expr {int($y / $stripe)}]
            lappend keyed [list $tile_row $tile $group $band [expr {$band % 2 ? -$x : $x}] $flop]
        }
    }
    foreach {index type} {4 -real 3 -integer 2 -ascii 1 -real 0 -integer} {
        set keyed [lsort $type -index $index $keyed]
    }
    lmap item $keyed { lindex $item 5 }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Remove a cell that drives nothing, then the cells that drove only it
proc remove_unloaded {inst} {
    while {$inst ne ""} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
                odb::dbNet_destroy $net
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $net
            }
        }
        odb::dbInst_destroy $inst
        set inst ""
        foreach net $inputs {
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} { set inst [driver_of $net] }
        }
    }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest flop to a point that may end a chain
proc nearest_tail {flops point} {
    set best ""
    foreach flop $flops {
        if {[string match *first_stage* [$flop getName]]} continue
        set gap [distance [center $flop] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $flop
            set best_gap $gap
        }
    }
    return $best
}

# Greedy path through a few flops from a starting point
proc nearest_path {flops point} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_gap ""
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set gap [distance [center [lindex $flops $index]] $point]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
        }
        set flop [lindex $flops $best]
        lappend path $flop
        set point [center $flop]
        set flops [lreplace $flops $best $best]
    }
    return $path
}

# Split a list into equal runs
proc split_even {items parts} {
    set runs {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        lappend runs [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
    return $runs
}

# Flops by domain and edge
set falling [scan_flops -fall_clock clk]
set rising [scan_flops -rise_clock clk]
set ring_flops [scan_flops -rise_clock ring_clk]
set flop_count [llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells && ![string match $spare_prefix* [$inst getName]]} { set inst } else continue
}]]
if {[llength $falling] + [llength $rising] + [llength $ring_flops] != $flop_count} {
    error "scan: [expr {$flop_count - [llength $falling] - [llength $rising] - [llength $ring_flops]}] flops on no known clock edge"
}
if {[llength [scan_flops -fall_clock ring_clk]]} {
    error "scan: ring_clk has falling-edge flops, which chain 7 cannot take"
}

# Chain order
# The core chains start with the falling-edge wrapper flops and then take a
# compact run of rising-edge flops each. Every chain ends on a rising-edge
# flop next to its scan_out pin, never on a synchronizer's first stage.
set core_chains [expr {$scan_chains - 1}]
set tails {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tail [nearest_tail $rising [pin_center "scan_out\[$chain\]"]]
    lappend tails $tail
    set rising [lsearch -all -inline -not -exact $rising $tail]
}

# Falling-edge flops are dealt out by their distance from the scan pins, so
# every chain starts by its scan_in pin, and each chain takes its own in
# nearest-neighbour order.
set scan_pins [pin_center "scan_in\[0\]"]
set dealt [lmap flop $falling { list [distance [center $flop] $scan_pins] $flop }]
set heads [lrepeat $core_chains {}]
set index 0
foreach item [lsort -real -index 0 $dealt] {
    lset heads [expr {$index % $core_chains}] end+1 [lindex $item 1]
    incr index
}
set bodies [split_even [serpentine $rising $scan_stripe] $core_chains]

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set head [nearest_path [lindex $heads $chain] [pin_center "scan_in\[$chain\]"]]
    set body [lindex $bodies $chain]
    set tail_point [center [lindex $tails $chain]]
    if {[distance [center [lindex $body 0]] $tail_point] < [distance [center [lindex $body end]] $tail_point]} {
        set body [lreverse $body]
    }
    lappend chains [concat $head $body [list [lindex $tails $chain]]]
}
set ring_order [serpentine $ring_flops $scan_stripe]
set ring_tail [nearest_tail $ring_order [pin_center "scan_out\[$ring_chain\]"]]
set ring_order [lsearch -all -inline -not -exact $ring_order $ring_tail]
if {[distance [center [lindex $ring_order 0]] [center $ring_tail]] < [distance [center [lindex $ring_order end]] [center $ring_tail]]} {
    set ring_order [lreverse $ring_order]
}
lappend chains [concat $ring_order [list $ring_tail]]

# Scan outputs
# The RTL drives scan_out low through constant cells. They are removed, and
# each chain's last flop reaches its pin through an AND with test_mode, so
# scan_out stays 0 in functional mode.
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster $scan_out_gate]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    set source $driver
    while {$source ne "" && [regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
        set source [driver_of [[$source findITerm A] getNet]]
    }
    if {$source eq "" || ![string match {sg13g2_tie*} [[$source getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by logic, not by a constant"
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    remove_unloaded $driver
}

# Stitching
set chain_file [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
            $q connect $net
        }
        set previous [$q getNet]
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [pin_center "scan_out\[$chain\]"] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round(($y + $core_margin_y) * $dbu)}]
    $gate setPlacementStatus PLACED
    puts $chain_file "chain $chain length [llength [lindex $chains $chain]]"
    foreach flop [lindex $chains $chain] { puts $chain_file "  [$flop getName]" }
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}
close $chain_file

# Balanced trees for scan enable and core reset
# Placement buffers a high-fanout net for fanout alone, as a deep chain of
# buffers and inverter pairs, and the reset chain cost 0.6 ns of recovery in
# shift mode. Those cells are removed and a balanced tree takes their place.
# The sinks are split by location into groups of at most eight, each group
# gets a buffer at its centre, and the buffers are grouped again up to the
# source. The tree is marked dont_touch, since repair would otherwise turn it
# back into a chain.

# Split points by location into full groups, halving along the longer side
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {(($count + $size - 1) / $size / 2) * $size}]
    concat [split_groups [lrange $sorted 0 $cut-1] $size] [split_groups [lrange $sorted $cut end] $size]
}

proc balanced_tree {source name} {
    global block db dbu tree_buffer tree_fanout
    set sinks {}
    set old_buffers {}
    set nets [list [list $source 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                lappend old_buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]] }
                }
            } elseif {$inverted} {
                error "scan: [$inst getName] sees $name inverted"
            } else {
                lappend sinks [list {*}[center $inst] $iterm]
            }
        }
    }
    foreach inst $old_buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                foreach load [$net getITerms] { $load disconnect }
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }

    set buffer_master [$db findMaster $tree_buffer]
    set tree {}
    set level 0
    set buffers 0
    while {[llength $sinks] > $tree_fanout} {
        set drivers {}
        set index 0
        foreach group [split_groups $sinks $tree_fanout] {
            set x [expr {([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]]) / [llength $group]}]
            set y [expr {([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]]) / [llength $group]}]
            set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer_${level}_$index"]
            set net [odb::dbNet_create $block "${name}_${level}_$index"]
            [$buffer findITerm X] connect $net
            foreach item $group {
                set load [lindex $item 2]
                $load disconnect
                $load connect $net
            }
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend tree $buffer $net
            lappend drivers [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set sinks $drivers
        incr level
    }
    foreach item $sinks {
        set load [lindex $item 2]
        $load disconnect
        $load connect $source
    }
    foreach object $tree { $object setDoNotTouch 1 }
    puts "scan: $name tree of $buffers buffers in $level levels, [llength $old_buffers] placement buffers removed"
}

set tree_buffer $scan_enable_buffer
set tree_fanout $scan_enable_fanout
balanced_tree [[$block findBTerm scan_en] getNet] scan_en

# Reset nets are those that reach many reset pins through buffers from a
# cell other than a tie cell
set reset_roots [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict incr reset_roots [$net getName]
}
set tree_fanout $reset_tree_fanout
set reset_trees 0
dict for {net_name count} $reset_roots {
    if {$count < $reset_tree_sinks} continue
    balanced_tree [$block findNet $net_name] reset_$reset_trees
    incr reset_trees
}
if {!$reset_trees} {
    error "scan: no reset net reaches $reset_tree_sinks reset pins"
}
global_connect

write_db $out_dir/2_stitch.odb
write_def $out_dir/2_stitch.def
write_verilog $out_dir/2_stitch.v
