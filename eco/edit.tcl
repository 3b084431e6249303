# Metal-only ECO on the routed database: spare cells rewired, spare flops
# clocked and stitched into the scan chains, changed nets routed again
#
# The edits come from eco/spares.py. No cell is added, moved, resized or
# removed: every change is a connection, so only the metal and via layers
# change.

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

# Tie and tree nets are dont_touch; a pin joins or leaves them all the same
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    touch $net
}

proc leave_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $net setDoNotTouch 1 }
    touch $net
}

# Nearest of several nets to a point, by their drivers, preferring one with
# fewer loads than the limit
proc nearest_net {nets point limit} {
    global dbu
    set best ""
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set box [[lindex [$net getBTerms] 0] getBBox]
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

# Tie-high nets of the layout, for pins that the change holds high
set high_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set net [[$inst findITerm L_HI] getNet]
        if {$net ne "NULL"} { lappend high_nets $net }
    }
}

set new_nets [dict create]
proc edit_net {iterm kind names} {
    global block new_nets high_nets spare_tie_fanout
    set point [center [$iterm getInst]]
    switch $kind {
        base {
            set nets {}
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "eco: net $name is not in the start database" }
                lappend nets $net
            }
            return [nearest_net $nets $point 8]
        }
        new {
            set name [lindex $names 0]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
        tie_high {
            return [nearest_net $high_nets $point $spare_tie_fanout]
        }
        tie_low { return "" }
        default { error "eco: unknown net kind $kind" }
    }
}

# Pins of a spare: each input leaves its tie net for its new net, and an
# input held low stays on its tie. Spares are dont_touch, and stay so.
proc rewire {inst connections} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach connection $connections {
        lassign $connection pin kind names
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        set net [edit_net $iterm $kind $names]
        if {$net eq ""} continue
        leave_net $iterm
        join_net $iterm $net
    }
    $inst setDoNotTouch $held
}

# Edit list
set edits {}
set handle [open $build_dir/spares.edits]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend edits $line
}
close $handle

global_route -start_incremental

set used 0
set registers {}
foreach edit $edits {
    switch [lindex $edit 0] {
        use {
            lassign $edit - name connections
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: spare $name is not in the start database" }
            rewire $inst $connections
            incr used
        }
        register {
            lassign $edit - name rtl connections siblings
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: spare $name is not in the start database" }
            rewire $inst $connections
            lappend registers [list $inst $rtl $siblings]
            incr used
        }
        connect {
            lassign $edit - name connections
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: $name is not in the start database" }
            foreach connection $connections {
                lassign $connection pin kind names
                set iterm [$inst findITerm $pin]
                set net [edit_net $iterm $kind $names]
                leave_net $iterm
                join_net $iterm $net
            }
        }
    }
}
puts "eco: $used spare cells taken, [llength $registers] of them flops"

# Clocks
# Each spare flop leaves its region's spare clock, whose gate stays shut,
# for the leaf of its register's own clock that is nearest and has room
# under the fanout limit. The leaves are those of registers on the same
# clock in the changed netlist.
foreach item $registers {
    lassign $item inst rtl siblings
    set leaves {}
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other eq "NULL"} continue
        set leaf [[$other findITerm CLK] getNet]
        if {$leaf ne "NULL" && [lsearch -exact $leaves $leaf] < 0} { lappend leaves $leaf }
    }
    if {![llength $leaves]} { error "eco: no clock leaf for $rtl" }
    set leaf [nearest_net $leaves [center $inst] $clock_fanout]
    if {[loads_of $leaf] >= $clock_fanout} { error "eco: every clock leaf of $rtl is full" }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    leave_net [$inst findITerm CLK]
    join_net [$inst findITerm CLK] $leaf
    $inst setDoNotTouch $held
    puts "eco: [$inst getName] ($rtl) clocked from [$leaf getName], [format %.1f [distance [center [driver_of $leaf]] [center $inst]]] um from its buffer"
}

# Scan
# Each spare flop goes into a core chain just ahead of a rising-edge flop
# whose predecessor is a rising-edge flop as well, so that no new shift path
# crosses a clock edge, and never beside a synchronizer stage. The ring_clk
# chain takes none, since the spare flops are on clk. Each flop joins one of
# the shortest chains at its nearest link there, so the chains end within
# one flop of each other.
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
    if {[string match "${spare_prefix}*" [$inst getName]]} continue
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { dict set scan_enable_nets [[$pin getNet] getName] [$pin getNet] }
}
set scan_enable_nets [dict values $scan_enable_nets]

proc link_allowed {member previous} {
    global falling
    foreach name [list $member $previous] {
        if {[dict exists $falling $name]} { return 0 }
        if {[string match "*_sync.*" $name] || [string match "u_core_reset.*" $name] || [string match "u_ring_reset.*" $name]} { return 0 }
    }
    return 1
}

set core [lsearch -all -inline -not -exact [lsort -integer [lmap item [lsearch -all $chains *] { set item }]] $ring_chain]

# Nearest allowed link of a chain to a flop, as {gap member}
proc nearest_link {chain inst} {
    global chains block
    set point [center $inst]
    set best {}
    set members [lindex $chains $chain]
    for {set index 1} {$index < [llength $members]} {incr index} {
        set member [lindex $members $index]
        if {[string match "${::spare_prefix}*" $member]} continue
        if {![link_allowed $member [lindex $members [expr {$index - 1}]]]} continue
        set gap [distance [center [$block findInst $member]] $point]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $member] }
    }
    return $best
}

set waiting [lmap item $registers { lindex $item 0 }]
while {[llength $waiting]} {
    set shortest [tcl::mathfunc::min {*}[lmap chain $core { llength [lindex $chains $chain] }]]
    set best {}
    foreach inst $waiting {
        foreach chain $core {
            if {[llength [lindex $chains $chain]] != $shortest} continue
            set link [nearest_link $chain $inst]
            if {$link eq ""} continue
            if {$best eq "" || [lindex $link 0] < [lindex $best 0]} { set best [list [lindex $link 0] $inst $chain [lindex $link 1]] }
        }
    }
    if {$best eq ""} { error "eco: no allowed scan link for [llength $waiting] spare flops" }
    lassign $best gap inst chain member
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
    set members [lindex $chains $chain]
    set index [lsearch -exact $members $member]
    set after [$block findInst $member]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scan_net [[$after findITerm SCD] getNet]
    leave_net [$after findITerm SCD]
    leave_net [$inst findITerm SCD]
    join_net [$inst findITerm SCD] $scan_net
    join_net [$after findITerm SCD] [[$inst findITerm Q] getNet]
    leave_net [$inst findITerm SCE]
    join_net [$inst findITerm SCE] [nearest_net $scan_enable_nets [center $inst] $scan_enable_fanout]
    $inst setDoNotTouch $held
    lset chains $chain [linsert $members $index [$inst getName]]
    puts "eco: [$inst getName] into chain $chain ahead of $member, [format %.1f $gap] um away"
}
puts "eco: core chain lengths [lmap chain $core { llength [lindex $chains $chain] }]"

set handle [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $handle "chain $chain length [llength [lindex $chains $chain]]"
    foreach member [lindex $chains $chain] { puts $handle "  $member" }
}
close $handle

# Routes of the changed nets
dict for {name net} $touched {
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
