# Clock trees, then timing repair on propagated clocks

source flow/config_route.tcl
set out_dir $build_dir/cts
file mkdir $out_dir
read_db $build_dir/cts/1_plan.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/timing.tcl
estimate_parasitics -placement

# Output buffers
# The AND gates that end the scan chains drive their pins directly, because
# port buffering leaves out outputs that case analysis holds. Every output
# driven by logic gets a buffer of its own.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [[$port getNet] getName]] -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
    }
}
detailed_placement

# Trees for clk and ring_clk
# Below the clock plan's region roots and trunk, which stay as placed, the
# tree builder balances every region and every gated branch against the rest
# of the clock's tree.
if {![run_hook clock_tree]} {
    clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_cluster_diameter \
        -buf_list $clock_buffers
}

# Clock nets over the fanout limit
# A gated clock of ten flops or fewer can be left without a tree. Its loads
# are split by location into groups of eight, each behind a buffer of its own.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source flow/clock_nets.tcl
set clock_nets [clock_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]]
set split_nets 0
foreach net $clock_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] $iterm]
    }
    if {[llength $loads] <= $clock_fanout} continue
    set loads [lmap item [lsort -real -index 0 $loads] { lindex $item 1 }]
    set groups [expr {([llength $loads] + $clock_fanout - 1) / $clock_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $loads] / $groups}]
        set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
        set pins [get_pins [lmap iterm [lrange $loads $first $last] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins -buffer_name clock_split -net_name clock_split
    }
    incr split_nets
}
puts "clock: $split_nets nets split to the fanout limit"
detailed_placement

# SRAM clock branch
# At the slow corner the macros' clock-to-output (6.4 to 6.7 ns) takes nearly
# the whole 7.143 ns period, so their clock pins leave the tree for a branch
# of their own from the port and are clocked well ahead of the capture
# registers. The requests are launched on the falling edge and keep half a
# cycle less that lead for setup, which the macros' negative setup times
# leave ample.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_pins [$inst findITerm A_CLK] }
}
# The branch hangs below the tree's first buffer, so that the clock pin
# drives the one load that the hand-off models were written for. On the port
# net itself the two roots slowed the pin's edge and the models read the
# ports 45 ps off flat timing.
set clock_net [[$block findBTerm clk] getNet]
set port_loads [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set clock_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set leaf_master [[ord::get_db] findMaster $clock_macro_buffer]
set macro_roots [dict create]
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set macro_box [[$iterm getInst] getBBox]
    # The pin faces the band above or below its macro
    if {$pin_y - [$macro_box yMin] / $dbu < [$macro_box yMax] / $dbu - $pin_y} {
        set leaf_y [expr {$pin_y - $clock_macro_offset}]
    } else {
        set leaf_y [expr {$pin_y + $clock_macro_offset}]
    }
    set band [expr {$leaf_y > [[$block getCoreArea] yMax] / $dbu / 2 ? "north" : "south"}]
    if {![dict exists $macro_roots $band]} {
        set root [odb::dbInst_create $block $buffer_master clock_root_macro_$band]
        set root_net [odb::dbNet_create $block clock_macro_$band]
        $root_net setSigType CLOCK
        [$root findITerm A] connect $clock_net
        [$root findITerm X] connect $root_net
        dict set macro_roots $band [list $root $root_net {}]
    }
    lassign [dict get $macro_roots $band] root root_net band_leaves
    set old_net [$iterm getNet]
    $iterm disconnect
    regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _ name
    set leaf [odb::dbInst_create $block $leaf_master clock_macro_leaf_$name]
    set leaf_net [odb::dbNet_create $block clock_macro_$name]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    $iterm connect $leaf_net
    set master_width [[$leaf getMaster] getWidth]
    $leaf setLocation [expr {round($pin_x * $dbu - $master_width / 2)}] [expr {round($leaf_y * $dbu)}]
    $leaf setPlacementStatus PLACED
    lappend band_leaves [list $pin_x $leaf_y]
    dict set macro_roots $band [list $root $root_net $band_leaves]
    # Tree cells left without a load go
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [[lindex [$old_net getITerms] 0] isOutputSignal]} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input
    }
}
# Each band's root stands west of the strips, at the height of its leaves
set strip_west [expr {[tcl::mathfunc::min {*}[lmap iterm $macro_pins { [[$iterm getInst] getBBox] xMin }]] / $dbu}]
foreach {band item} $macro_roots {
    lassign $item root root_net band_leaves
    set root_y [expr {[tcl::mathop::+ {*}[lmap point $band_leaves { lindex $point 1 }]] / [llength $band_leaves]}]
    set master_width [[$root getMaster] getWidth]
    $root setLocation [expr {round(($strip_west - $clock_root_inset) * $dbu - $master_width / 2)}] [expr {round($root_y * $dbu)}]
    $root setPlacementStatus PLACED
    $root setDoNotTouch 1
    puts "clock: macro root $band with [llength $band_leaves] leaves"
}
foreach inst [$block getInsts] {
    if {[string match clock_macro_leaf_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement

# Constraints on the built trees
# Port delays now count from the mean arrival at the port registers, so the
# constraints are read again.
estimate_parasitics -placement
source flow/timing_tree.tcl
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format end -group_path_count 5 > $out_dir/1_tree_setup.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 > $out_dir/1_tree_hold.rpt

# Setup at the slow corner, hold at both
# Hold is repaired here without a margin, because the routed clock nets
# move the skew far more. The margin is kept after routing.
repair_timing -setup -skip_pin_swap
set_dont_use $hold_dont_use
repair_timing -hold
unset_dont_use $hold_dont_use

# Spare flops and clock gates are held from here on, now that the trees
# reach them
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} { $inst setDoNotTouch 1 }
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out_dir/cts_paths.rpt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
