# Functional ECO on the routed database: cones, placement, scan,
# clocks and routes of the changed nets
#
# The cones come from build/eco/cones.edits (eco/cones.py). Every cell of the
# start stays where it is. Only new cells are placed, and only nets whose
# pins changed are routed again.

source flow/config_route.tcl
set base_dir $::env(ECO_BASE)
set out_dir $build_dir/route
file mkdir $out_dir
read_db $base_dir/final/tethys_demux.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc loads_of {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# Nets whose pins change, to be routed again
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Edit list
set edits {}
set handle [open $build_dir/cones.edits]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend edits $line
}
close $handle

global_route -start_incremental

# New nets and cells
set new_nets [dict create]
proc edit_net {kind names} {
    global block new_nets
    if {[llength $names] != 1} { error "eco: one net expected, got $names" }
    set name [lindex $names 0]
    switch $kind {
        base {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: net $name is not in the start database" }
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            set net [dict get $new_nets $name]
        }
        default { error "eco: unknown net kind $kind" }
    }
    touch $net
    return $net
}

# A pin that may take any of several equal nets (a buffer tree, say) is
# joined after placement, to the nearest of them.
set deferred {}
proc make_cell {name master connections} {
    global db block deferred
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $cell_master $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    foreach connection $connections {
        lassign $connection pin kind net_names
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        if {[llength $net_names] > 1} {
            lappend deferred [list $iterm $net_names]
        } else {
            $iterm connect [edit_net $kind $net_names]
        }
    }
    return $inst
}

# Connect a pin to a net that may be dont_touch, as the scan-enable and reset
# trees are
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    touch $net
}

# Nearest of several nets to a point, by their drivers, preferring one with
# fewer loads than the limit
proc nearest_net {nets point limit} {
    set best ""
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            global dbu
            set place [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        } else {
            set place [center $driver]
        }
        set full [expr {[loads_of $net] >= $limit}]
        set gap [distance $place $point]
        if {$best eq "" || $full < $best_full || ($full == $best_full && $gap < $best_gap)} {
            set best $net
            set best_full $full
            set best_gap $gap
        }
    }
    return $best
}

set new_cells {}
set new_registers {}
set clock_siblings [dict create]
set changed_nets {}
foreach edit $edits {
    switch [lindex $edit 0] {
        cell {
            lassign $edit - name master connections
            lappend new_cells [make_cell $name $master $connections]
        }
        register {
            lassign $edit - name master connections
            set inst [make_cell $name [dict get $scan_masters $master] $connections]
            lappend new_cells $inst
            lappend new_registers $inst
        }
        clock {
            lassign $edit - name siblings
            dict set clock_siblings $name $siblings
        }
        connect {
            lassign $edit - name connections
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: register $name is not in the start database" }
            foreach connection $connections {
                lassign $connection pin kind net_names
                set iterm [$inst findITerm $pin]
                set old [$iterm getNet]
                $iterm disconnect
                touch $old
                lappend changed_nets $old
                if {[llength $net_names] > 1} {
                    lappend deferred [list $iterm $net_names]
                } else {
                    $iterm connect [edit_net $kind $net_names]
                }
            }
        }
    }
}
puts "eco: [llength $new_cells] new cells, [llength $new_registers] of them registers, [llength $changed_nets] register inputs reconnected"

# Sweep
# Gates of the replaced cones that now drive nothing go, back to the first
# gate that still has a load.
set removed 0
set work [lmap net $changed_nets { $net getName }]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL"} continue
    if {[loads_of $net] || [llength [$net getBTerms]]} continue
    set inst [driver_of $net]
    if {$inst eq "" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_*df*} $master] || [string match {sg13g2_*lgcp*} $master]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} continue
        if {[$iterm isInputSignal]} { lappend inputs $pin_net }
    }
    puts "eco: removed [$inst getName] ($master)"
    odb::dbInst_destroy $inst
    incr removed
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach pin_net $inputs {
        touch $pin_net
        lappend work [$pin_net getName]
    }
}
puts "eco: $removed gates swept"

# Placement
# New gates are pulled towards the cells that they connect to, in a few rounds
# of averaging, and detailed placement then finds each a legal site. Every
# other cell is locked.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

# A new register sits beside a register of its own unit on the same clock
# whose leaf net has room for one more sink under the fanout limit, and it
# joins that leaf. New registers of one group take different neighbours from
# the middle of the group outwards, so that they spread. The gates of the
# cones then settle between their ends.
set position [dict create]
foreach inst $new_cells { dict set position $inst {} }
set taken [dict create]
set leaf_sinks [dict create]
set chosen_leaf [dict create]
foreach inst $new_registers {
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    set siblings [dict get $clock_siblings $name]
    set own [lsearch -all -inline -glob $siblings "$unit.*"]
    if {[llength $own]} { set siblings $own }
    set places [lmap sibling $siblings { center [$block findInst $sibling] }]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]]
    set ranked [lsort -real -index 0 [lmap sibling $siblings place $places { list [distance $place $middle] $sibling $place }]]
    set chosen ""
    foreach pass {free any} {
        foreach item $ranked {
            lassign $item - sibling place
            if {$pass eq "free" && [dict exists $taken $sibling]} continue
            set leaf [[[$block findInst $sibling] findITerm CLK] getNet]
            if {![dict exists $leaf_sinks [$leaf getName]]} { dict set leaf_sinks [$leaf getName] [loads_of $leaf] }
            if {[dict get $leaf_sinks [$leaf getName]] >= $clock_fanout} continue
            set chosen $place
            dict set taken $sibling 1
            dict incr leaf_sinks [$leaf getName]
            dict set chosen_leaf $inst $leaf
            break
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { error "eco: no clock leaf of $name has room for another sink" }
    dict set position $inst $chosen
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        if {[lsearch -exact $new_registers $inst] >= 0} {
            dict set next $inst [dict get $position $inst]
            continue
        }
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            if {[dict exists $position $other]} {
                set place [dict get $position $other]
                if {$place eq ""} continue
            } elseif {[$other isPlaced]} {
                set place [center $other]
            } else continue
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        if {[llength $xs]} {
            dict set next $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        } else {
            dict set next $inst [dict get $position $inst]
        }
    }
    set position $next
}
foreach inst $new_cells {
    set place [dict get $position $inst]
    if {$place eq ""} { error "eco: [$inst getName] touches no placed cell" }
    $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Room
# Fill cells under and beside each new cell go, and the gaps are filled again
# after routing. All other fill stays where it is.
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
set room_x [expr {round(12.0 * $dbu)}]
set room_y [expr {round($row_height * $dbu)}]
set removed_fill 0
foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $room_x}]
    set x1 [expr {[$box xMax] + $room_x}]
    set y0 [expr {[$box yMin] - $room_y}]
    set y1 [expr {[$box yMax] + $room_y}]
    foreach other [$block getInsts] {
        if {[lsearch -exact $fill_masters [$other getMaster]] < 0} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
        odb::dbInst_destroy $other
        incr removed_fill
    }
}
puts "eco: $removed_fill fill cells removed to make room"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Pins with a choice of equal nets
foreach item $deferred {
    lassign $item iterm names
    set nets [lmap name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set net
    }]
    if {![llength $nets]} { error "eco: none of the nets $names is left for [[$iterm getInst] getName]" }
    join_net $iterm [nearest_net $nets [center [$iterm getInst]] $clock_fanout]
}

# Scan
# Each new register goes into a core chain just ahead of a rising-edge flop
# whose predecessor is a rising-edge flop as well, so that no new shift path
# crosses a clock edge. The closest places are taken first, and no chain
# grows past an equal share of all core flops, so the chains stay within one
# flop of each other.
set chains {}
set handle [open $base_dir/place/scan_chains.txt]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+)} $line -> chain]} {
        lappend chains {}
    } elseif {[string trim $line] ne ""} {
        lset chains end end+1 [string trim $line]
    }
}
close $handle
if {[llength $chains] != $scan_chains} { error "eco: [llength $chains] scan chains read, $scan_chains expected" }

# Clock edges as timing sees them, since a falling-edge flop of the macro
# wrappers may carry a rising-edge name
foreach lib $slow_libs { read_liberty $lib }
source flow/timing.tcl
set falling [dict create]
foreach register [all_registers -edge_triggered -fall_clock clk] {
    dict set falling [[sta::sta_to_db_inst $register] getName] 1
}

set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { dict set scan_enable_nets [[$pin getNet] getName] [$pin getNet] }
}
set scan_enable_nets [dict values $scan_enable_nets]

# Nearest place in each core chain for each new register
set core [lsearch -all -inline -not -exact [lsort -integer [lmap item [lsearch -all $chains *] { set item }]] $ring_chain]
set offers {}
foreach inst $new_registers {
    set point [center $inst]
    foreach chain $core {
        set members [lindex $chains $chain]
        set best_gap ""
        for {set index 1} {$index < [llength $members]} {incr index} {
            set member [lindex $members $index]
            set previous [lindex $members [expr {$index - 1}]]
            if {[dict exists $falling $member] || [dict exists $falling $previous]} continue
            set gap [distance [center [$block findInst $member]] $point]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best_gap $gap
                set best_member $member
            }
        }
        lappend offers [list $best_gap $inst $chain $best_member]
    }
}

set total [llength $new_registers]
foreach chain $core { incr total [llength [lindex $chains $chain]] }
set cap [expr {($total + [llength $core] - 1) / [llength $core]}]
set placed [dict create]
foreach offer [lsort -real -index 0 $offers] {
    lassign $offer gap inst chain member
    if {[dict exists $placed $inst] || [llength [lindex $chains $chain]] >= $cap} continue
    dict set placed $inst 1
    set members [lindex $chains $chain]
    set index [lsearch -exact $members $member]
    set after [$block findInst $member]
    set scan_net [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
    join_net [$inst findITerm SCE] [nearest_net $scan_enable_nets [center $inst] $scan_enable_fanout]
    touch $scan_net
    touch [[$inst findITerm Q] getNet]
    lset chains $chain [linsert $members $index [$inst getName]]
    puts "eco: [$inst getName] into chain $chain ahead of $member, [format %.1f $gap] um away"
}
if {[dict size $placed] != [llength $new_registers]} { error "eco: [expr {[llength $new_registers] - [dict size $placed]}] new registers found no chain" }

set handle [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $handle "chain $chain length [llength [lindex $chains $chain]]"
    foreach member [lindex $chains $chain] { puts $handle "  $member" }
}
close $handle

# Clocks
foreach inst $new_registers {
    set leaf [dict get $chosen_leaf $inst]
    join_net [$inst findITerm CLK] $leaf
    set driver [driver_of $leaf]
    puts "eco: [$inst getName] clocked from [$leaf getName], [format %.1f [distance [center $driver] [center $inst]]] um from its buffer"
}

# Supplies of the new cells
global_connect

# Routes of the changed nets
dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set handle [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle

write_db $out_dir/1_edit.odb
write_verilog $out_dir/1_edit.v
