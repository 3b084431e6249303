# Floorplan and scan targets, held against a placed DEF and the flow's settings

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS %-16s %s" $name $detail]
    } else {
        puts [format "FAIL %-16s %s" $name $detail]
        incr failures
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The net behind the buffers and inverter pairs that repair inserts. A net
# seen through an odd number of inverters does not count.
proc source_net {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName] -> kind]} { break }
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    expr {$inverted ? "" : $net}
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# Targets
set target_utilization 0.54
set most_utilization 0.70
set target_aspect 1.6
set frozen_die {2400.96 1500.66}
set east_gap 120.0
set least_halo 10.0
set scan_chain_count 8
set tail_reach 150.0

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
judge aspect [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] [format "die %.2f by %.2f um, %.3f to 1" $die_width $die_height $aspect]
judge core [expr {[$core xMin] > [$die xMin] && [$core yMin] > [$die yMin] && [$core xMax] < [$die xMax] && [$core yMax] < [$die yMax]}] [format "core %.2f by %.2f um inside the die" [um [$core dx]] [um [$core dy]]]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed_utilization [expr {$used / ([$core dx] * double([$core dy]))}]
judge utilization [expr {$placed_utilization >= $target_utilization - 0.005 && $placed_utilization <= $most_utilization}] [format "%.1f%% of the core, starting from %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $target_utilization}]]
judge outline [expr {abs($die_width - [lindex $frozen_die 0]) < 0.005 && abs($die_height - [lindex $frozen_die 1]) < 0.005}] [format "die %.2f by %.2f um, frozen at %.2f by %.2f um" $die_width $die_height {*}$frozen_die]

# Macros in three strips of two
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
set expected {
    g_record0 {north west R0} g_record1 {north east R0}
    g_record2 {south west MX} g_record3 {south east MX}
    g_profile0 {middle west R0} g_profile1 {middle east R0}
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set strip_west {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(g_record|g_profile)\[(\d)\]\.} $name -> array index]} {
        judge macro_name 0 "$name belongs to no strip"
        continue
    }
    lassign [dict get $expected $array$index] strip column orient
    set box [$inst getBBox]
    switch $strip {
        north { set in_strip [expr {[$box yMax] == [$core yMax]}] }
        south { set in_strip [expr {[$box yMin] == [$core yMin]}] }
        middle { set in_strip [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $core_middle) <= $row_height * $dbu}] }
    }
    judge macro_strip $in_strip [format "%s in the %s strip at y %.2f" $name $strip [um [$box yMin]]]
    judge macro_orient [expr {[$inst getOrient] eq $orient}] "$name [$inst getOrient], pins facing [expr {$orient eq {MX} ? {north} : {south}}]"
    if {$column eq "east"} {
        set gap [um [expr {[$core xMax] - [$box xMax]}]]
        judge macro_east [expr {abs($gap - $east_gap) <= 5.0}] [format "%s ends %.1f um short of the east core edge" $name $gap]
    } else {
        dict set strip_west $strip [$box xMin]
    }
}

# Keep-out around the macros
judge halo_settings [expr {$macro_halo_x >= $least_halo && $macro_halo_y >= $least_halo}] "halo $macro_halo_x by $macro_halo_y um"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $macro_halo_x * $dbu && [$box xMin] < [$keep xMax] + $macro_halo_x * $dbu &&
            [$box yMax] > [$keep yMin] - $macro_halo_y * $dbu && [$box yMin] < [$keep yMax] + $macro_halo_y * $dbu} {
            incr intruders
        }
    }
}
judge keep_out [expr {$intruders == 0}] "$intruders cells within a macro's keep-out"

# Pins on their edges
set sides [dict create]
foreach port $sample_pins { dict set sides $port west }
foreach port $stream_pins { dict set sides $port east }
foreach port $north_pins { dict set sides $port north }
foreach port $south_pins { dict set sides $port south }
set misplaced {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $sides $port]} {
        lappend misplaced "$port has no side"
        continue
    }
    set box [$bterm getBBox]
    switch [dict get $sides $port] {
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] < [dict get $strip_west north]}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] < [dict get $strip_west south]}] }
    }
    if {!$ok} { lappend misplaced "$port off the [dict get $sides $port] edge" }
}
judge pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] {, }] : "every port on its edge"}]

set last -1
set in_order 1
foreach port $stream_pins {
    set y [[[$block findBTerm $port] getBBox] yMin]
    if {$y <= $last} { set in_order 0 }
    set last $y
}
judge stream_order $in_order "stream pins from m_axis_tdata\[0\] in the south to m_axis_tdata\[63\] in the north"

# Routing layers
set layer_ok [expr {[regexp {^Metal([1-5])-Metal([1-5])$} $signal_layers] && [regexp {^Metal([1-5])-Metal([1-5])$} $clock_layers]}]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} { set layer_ok 0 }
            } elseif {![regexp {^Metal[1-5]$} $layer]} {
                set layer_ok 0
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { set layer_ok 0 }
        }
    }
}
judge routing_layers $layer_ok "signals $signal_layers, supply pins on TopMetal1, nothing on TopMetal2"

# Scan chains
set chains {}
set chain_file [open $::env(CHECK_CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        lappend chains {}
    } elseif {[string trim $line] ne ""} {
        lset chains end end+1 [string trim $line]
    }
}
close $chain_file
judge chain_count [expr {[llength $chains] == $scan_chain_count}] "[llength $chains] chains"

set falling {}
foreach register [all_registers -fall_clock clk -edge_triggered] { dict set falling [get_full_name $register] 1 }
set ring {}
foreach register [all_registers -rise_clock ring_clk -edge_triggered] { dict set ring [get_full_name $register] 1 }

# A spare flop that a metal-only change took has left its tie nets, and
# belongs in a chain like any other flop. Free spare flops stay out.
proc spare_taken {inst} {
    global spare_prefix
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && ![string match "${spare_prefix}*_low" [$net getName]]}
}

set flop_total 0
set spares_taken 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_masters]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        if {![spare_taken $inst]} continue
        incr spares_taken
    }
    incr flop_total
}
set chained 0
set spares_chained 0
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    incr chained [llength $flops]
    if {$chain != $ring_chain} { lappend lengths [llength $flops] }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set stitched 1
    set heads_first 1
    set seen_rising 0
    set on_clock 1
    foreach name $flops {
        set inst [$block findInst $name]
        if {[string match $spare_prefix* $name] && ($inst eq "NULL" || ![spare_taken $inst])} { incr spares_chained }
        if {$inst eq "NULL" || [source_net [[$inst findITerm SCD] getNet]] ne $previous} {
            set stitched 0
            break
        }
        set plain [string map {\\ ""} $name]
        if {[dict exists $falling $plain]} {
            if {$seen_rising} { set heads_first 0 }
        } else {
            set seen_rising 1
        }
        if {($chain == $ring_chain) != [dict exists $ring $plain]} { set on_clock 0 }
        set previous [[$inst findITerm Q] getNet]
    }
    set gate [driver_of [source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]]
    set reaches_out [expr {$gate ne "" && [$gate findITerm A] ne "NULL" && [source_net [[$gate findITerm A] getNet]] eq $previous}]
    judge chain_$chain [expr {$stitched && $reaches_out}] "[llength $flops] flops from scan_in\[$chain\] to scan_out\[$chain\]"
    judge chain_${chain}_order [expr {$heads_first && $on_clock}] [expr {$chain == $ring_chain ? "all on ring_clk" : "falling-edge flops first, all on clk"}]

    set tail [string map {\\ ""} [lindex $flops end]]
    set tail_inst [$block findInst [lindex $flops end]]
    set tail_ok [expr {![dict exists $falling $tail] && ![string match *first_stage* $tail]}]
    if {$chain != $ring_chain && $tail_inst ne "NULL"} {
        set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        set cell [$tail_inst getBBox]
        set reach [um [expr {abs([$cell xMin] - [$pin xMin]) + abs([$cell yMin] - [$pin yMin])}]]
        set tail_ok [expr {$tail_ok && $reach <= $tail_reach}]
        set detail [format "%s, %.0f um from its pin" $tail $reach]
    } else {
        set detail $tail
    }
    judge chain_${chain}_tail $tail_ok $detail
}
judge chain_cover [expr {$chained == $flop_total && $spares_chained == 0}] "$chained of $flop_total scan flops in chains ($spares_taken of them spares taken by a change), $spares_chained free spare flops"
judge chain_balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Spare cells
# Every point of the rows, on a grid of spare_sample um and at the rows'
# ends, must lie within spare_reach um (Manhattan) of a spare of each kind,
# and every spare must be fixed where the floorplan put it.
set kinds [lmap {master count} $spare_masters { set master }]
set spare_sites [dict create]
set loose 0
set spare_total 0
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    incr spare_total
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr loose }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    dict lappend spare_sites $master [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set missing [lmap kind $kinds { if {[dict exists $spare_sites $kind]} continue else { set kind } }]
judge spare_kinds [expr {$spare_total > 0 && [llength $missing] == 0}] [expr {[llength $missing] ? "no spare of [join $missing {, }]" : "$spare_total spare cells of [llength $kinds] kinds"}]
judge spare_fixed [expr {$spare_total > 0 && $loose == 0}] "$loose spare cells not fixed"

set points 0
set beyond [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y_sample [expr {round($y / $spare_sample) * $spare_sample}]
    if {abs($y - $y_sample) > $row_height / 2} continue
    set xs {}
    for {set x [expr {ceil([um [$box xMin]] / $spare_sample) * $spare_sample}]} {$x < [um [$box xMax]]} {set x [expr {$x + $spare_sample}]} {
        lappend xs $x
    }
    lappend xs [um [$box xMin]] [um [$box xMax]]
    foreach x $xs {
        incr points
        foreach kind $kinds {
            set reached 0
            foreach site [expr {[dict exists $spare_sites $kind] ? [dict get $spare_sites $kind] : {}}] {
                if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $spare_reach} {
                    set reached 1
                    break
                }
            }
            if {!$reached} { dict lappend beyond $kind [format "%.0f %.0f" $x $y] }
        }
    }
}
set short [dict keys $beyond]
judge spare_reach [expr {$points > 0 && [llength $short] == 0}] [expr {[llength $short] ?
    "[llength [dict get $beyond [lindex $short 0]]] of $points row points beyond $spare_reach um of a [lindex $short 0], first at [lindex [dict get $beyond [lindex $short 0]] 0] um" :
    "$points row points within $spare_reach um of every kind"}]

if {$failures} {
    error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
