# Spare cells
#
# Groups of spare gates and flops for metal-only changes, placed and fixed
# before global placement. Each region of rows is cut into cells that a group
# in the middle reaches. In the bands between the macro strips and in the
# east strip (ring and registers, record writer and streamer, canceller,
# rotator and coupling) every cell has a group, and in the west strip (filter
# bank and FFT) every other one, as on a checkerboard. Any point of the rows
# still out of reach then gets a group of its own. The spare flops of a region
# are clocked through a spare clock gate of their own, which stays closed.

set spare_count 0

# Rows outside the keep-outs
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set rows [lsort -integer -index 2 $rows]
set rows_at [dict create]
foreach row $rows { dict lappend rows_at [lindex $row 2] $row }

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strip_west_dbu [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 0 }]]

# Group layout
# Two rows, each cell going to the row that is shorter so far, widest first.
# Every input but the flops' clocks is tied low, so the flops are held in
# reset and every output is constant.
set group_masters {}
foreach {master count} $spare_masters {
    for {set index 0} {$index < $count} {incr index} { lappend group_masters $master }
}
set group_inputs 0
foreach master $group_masters {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} { incr group_inputs }
    }
}
set group_ties [expr {($group_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $group_ties} {incr index} { lappend group_masters $spare_tie }

set by_width [lsort -decreasing -integer -index 1 [lmap master $group_masters { list $master [[$db findMaster $master] getWidth] }]]
set group_rows [list {} {}]
set row_widths {0 0}
foreach item $by_width {
    lassign $item master width
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset group_rows $row end+1 $master
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set pin_clearance [expr {round($spare_macro_clearance * $dbu)}]

# Lower-left corner of the free place of two rows nearest to a point, a row
# apart from other groups and spare_macro_clearance from the macros
set taken {}
proc free_spot {x y} {
    global rows rows_at taken group_width row_dbu site_dbu macro_boxes pin_clearance spare_reach dbu
    set best ""
    set best_distance ""
    foreach row $rows {
        lassign $row x0 x1 y0 orient
        if {abs($y0 + $row_dbu - $y) > $spare_reach * $dbu || ![dict exists $rows_at [expr {$y0 + $row_dbu}]]} continue
        set y1 [expr {$y0 + 2 * $row_dbu}]
        foreach upper [dict get $rows_at [expr {$y0 + $row_dbu}]] {
            # Free stretches of the two rows
            set free [list [list [expr {max($x0, [lindex $upper 0])}] [expr {min($x1, [lindex $upper 1])}]]]
            set blocks {}
            foreach other $macro_boxes { lappend blocks [list $other $pin_clearance] }
            foreach other $taken { lappend blocks [list $other $row_dbu] }
            foreach block $blocks {
                lassign $block other margin
                if {$y0 >= [lindex $other 3] + $margin || $y1 <= [lindex $other 1] - $margin} continue
                set cut_left [expr {[lindex $other 0] - $margin}]
                set cut_right [expr {[lindex $other 2] + $margin}]
                set pieces {}
                foreach piece $free {
                    lassign $piece a b
                    if {$cut_left > $a} { lappend pieces [list $a [expr {min($b, $cut_left)}]] }
                    if {$cut_right < $b} { lappend pieces [list [expr {max($a, $cut_right)}] $b] }
                }
                set free $pieces
            }
            foreach piece $free {
                lassign $piece a b
                set a [expr {$x0 + (($a - $x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                if {$b - $a < $group_width} continue
                set gx [expr {max($a, min($b - $group_width, $x - $group_width / 2))}]
                set gx [expr {$a + (($gx - $a) / $site_dbu) * $site_dbu}]
                set distance [expr {abs($gx + $group_width / 2 - $x) + abs($y0 + $row_dbu - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $gx $y0 $orient [lindex $upper 3]]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# One group: cells abutted from the left in each row, inputs on tie cells.
# Returns the centres of its cells in um.
proc place_group {spot clock} {
    global db block group_rows spare_prefix spare_count spare_tie spare_tie_fanout taken group_width row_dbu dbu
    lassign $spot x y lower_orient upper_orient
    set group [format "%s%02d" $spare_prefix $spare_count]
    set inputs {}
    set ties {}
    set cells {}
    set tie_nets {}
    set counts [dict create]
    foreach masters $group_rows row {0 1} orient [list $lower_orient $upper_orient] {
        set cx $x
        foreach master $masters {
            set kind [regsub {^sg13g2_} $master ""]
            dict incr counts $kind
            set inst [odb::dbInst_create $block [$db findMaster $master] "${group}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
            $inst setOrient $orient
            $inst setLocation $cx [expr {$y + $row * $row_dbu}]
            $inst setPlacementStatus FIRM
            lappend cells $inst
            incr cx [[$inst getMaster] getWidth]
            if {$master eq $spare_tie} {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    foreach tie $ties {
        set net [odb::dbNet_create $block "[$tie getName]_low"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs 0 [expr {$spare_tie_fanout - 1}]] { $iterm connect $net }
        set inputs [lrange $inputs $spare_tie_fanout end]
        lappend tie_nets $net
    }
    if {[llength $inputs]} { error "spares: $group has [llength $inputs] inputs left without a tie" }

    # Repair and resizing leave the group alone. The flops are held once the
    # clock trees have reached them.
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_dbu}]]
    incr spare_count

    set centres {}
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq $spare_tie} continue
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $centres
}

# Regions of rows
# The clock plan's regions: the west strip, the two bands between the macro
# strips with the rows east of them, and the east strip beside the macro
# strips.
set strip_east_dbu [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 2 }]]
set strip_spans {}
foreach level [lsort -integer -unique [lmap box $macro_boxes { lindex $box 1 }]] {
    set top [tcl::mathfunc::max {*}[lmap box $macro_boxes { if {[lindex $box 1] == $level} { lindex $box 3 } else continue }]]
    lappend strip_spans [list $level $top]
}
lassign $strip_spans south_strip middle_strip north_strip
set regions [list \
    [list west [$core xMin] [$core yMin] $strip_west_dbu [$core yMax] checkerboard] \
    [list south $strip_west_dbu [lindex $south_strip 1] [$core xMax] [lindex $middle_strip 0] full] \
    [list north $strip_west_dbu [lindex $middle_strip 1] [$core xMax] [lindex $north_strip 0] full]]
foreach span [list $middle_strip $south_strip $north_strip] {
    lappend regions [list east $strip_east_dbu [lindex $span 0] [$core xMax] [lindex $span 1] full]
}

proc region_of {x y} {
    global strip_west_dbu strip_east_dbu south_strip middle_strip north_strip
    if {$x < $strip_west_dbu} { return west }
    if {$y > [lindex $middle_strip 1] && $y < [lindex $north_strip 0]} { return north }
    if {$y > [lindex $south_strip 1] && $y < [lindex $middle_strip 0]} { return south }
    if {$x > $strip_east_dbu} { return east }
    error "spares: [expr {$x / 1000.0}] [expr {$y / 1000.0}] lies in no region"
}

# Spare clocks
# Each region's spare flops hang on a spare clock gate whose enable comes from
# a spare flop held in reset. Timing sees a gated clock and times every spare
# flop, and the tree builder balances them, while the gate stays closed and
# the spare flops and their tree draw no dynamic power. A change that takes a
# spare flop opens its region's gate, or moves the flop's clock to a leaf of
# the clock that it needs.
set clock_masters [list [list $spare_clock_gate CLK] [list sg13g2_sdfrbpq_1 CLK] [list $spare_tie L_LO]]
set clock_width 0
foreach item $clock_masters { incr clock_width [[$db findMaster [lindex $item 0]] getWidth] }
set region_clock [dict create]
foreach region $regions {
    lassign $region name left bottom right top
    if {[dict exists $region_clock $name]} continue
    set saved_width $group_width
    set group_width $clock_width
    set spot [free_spot [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    set group_width $saved_width
    if {$spot eq ""} { error "spares: no free place for the $name spare clock" }
    lassign $spot x y orient
    set cells {}
    foreach item $clock_masters kind {gate hold tie} {
        set inst [odb::dbInst_create $block [$db findMaster [lindex $item 0]] "${spare_prefix}${name}_$kind"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        dict set cells $kind $inst
    }
    set low [odb::dbNet_create $block "${spare_prefix}${name}_low"]
    set enable [odb::dbNet_create $block "${spare_prefix}${name}_enable"]
    set clock [odb::dbNet_create $block "${spare_prefix}${name}_clock"]
    set clk [[$block findBTerm clk] getNet]
    [[dict get $cells tie] findITerm L_LO] connect $low
    foreach pin {D SCD SCE RESET_B} { [[dict get $cells hold] findITerm $pin] connect $low }
    [[dict get $cells hold] findITerm CLK] connect $clk
    [[dict get $cells hold] findITerm Q] connect $enable
    [[dict get $cells gate] findITerm CLK] connect $clk
    [[dict get $cells gate] findITerm GATE] connect $enable
    [[dict get $cells gate] findITerm SCE] connect $low
    [[dict get $cells gate] findITerm GCLK] connect $clock
    [dict get $cells tie] setDoNotTouch 1
    $low setDoNotTouch 1
    $enable setDoNotTouch 1
    lappend taken [list [lindex $spot 0] $y $x [expr {$y + $row_dbu}]]
    dict set region_clock $name $clock
}

# Lattice
# Each region is cut into cells of at most spare_cell on a side, with a point
# in the middle of each. A group there reaches every point of its cell, with
# its own width allowed for. A point that falls in a keep-out or too near a
# macro goes to the nearest free place.
set spare_cell [expr {$spare_reach * $dbu - $group_width / 2 - $row_dbu}]
set groups {}
foreach region $regions {
    lassign $region name left bottom right top pattern
    set columns [expr {int(ceil(($right - $left) / $spare_cell))}]
    set lines [expr {int(ceil(($top - $bottom) / $spare_cell))}]
    set pitch_x [expr {($right - $left) / double($columns)}]
    set pitch_y [expr {($top - $bottom) / double($lines)}]
    set placed 0
    for {set line 0} {$line < $lines} {incr line} {
        set y [expr {round($bottom + ($line + 0.5) * $pitch_y)}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($left + ($column + 0.5) * $pitch_x)}]
            if {$pattern eq "checkerboard" && ($column + $line) % 2 && $x - $left > $spare_west_full * $dbu} continue
            set spot [free_spot $x $y]
            if {$spot eq ""} { error "spares: no free place near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]" }
            lappend groups [place_group $spot [dict get $region_clock $name]]
            incr placed
        }
    }
    puts [format "spares: %-5s %d groups, %d by %d cells of %.1f by %.1f um, %s" \
        $name $placed $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $pattern]
}

# Row points out of reach
# The rows are sampled every spare_sample um and at their ends, on rows
# spare_sample apart. A point counts as reached when every cell of some group
# lies within spare_reach of it.
set points {}
foreach row $rows {
    lassign $row x0 x1 y0
    set y [expr {($y0 + $row_dbu / 2) / double($dbu)}]
    set y_sample [expr {round($y / $spare_sample) * $spare_sample}]
    if {abs($y - $y_sample) > $row_height / 2} continue
    set left [expr {$x0 / double($dbu)}]
    set right [expr {$x1 / double($dbu)}]
    for {set x [expr {ceil($left / $spare_sample) * $spare_sample}]} {$x < $right} {set x [expr {$x + $spare_sample}]} {
        lappend points [list $x $y]
    }
    lappend points [list $left $y] [list $right $y]
}

proc reaches {group point} {
    global spare_reach
    lassign $point x y
    foreach centre $group {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) > $spare_reach} { return 0 }
    }
    return 1
}

proc beyond {points group} {
    lmap point $points { if {[reaches $group $point]} continue else { set point } }
}

set sampled [llength $points]
foreach group $groups { set points [beyond $points $group] }
set added 0
while {[llength $points]} {
    lassign [lindex $points 0] x y
    set spot [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$spot eq ""} { error "spares: no free place near $x $y" }
    set group [place_group $spot [dict get $region_clock [region_of [lindex $spot 0] [lindex $spot 1]]]]
    lappend groups $group
    set points [beyond $points $group]
    incr added
    if {$added > 100} { error "spares: more than 100 groups added for reach" }
}

# Points east of the strips' west end that reach two groups or more
set east 0
set twice 0
set strip_west [expr {$strip_west_dbu / double($dbu)}]
foreach row $rows {
    lassign $row x0 x1 y0
    set y [expr {($y0 + $row_dbu / 2) / double($dbu)}]
    set y_sample [expr {round($y / $spare_sample) * $spare_sample}]
    if {abs($y - $y_sample) > $row_height / 2} continue
    for {set x [expr {ceil($x0 / double($dbu) / $spare_sample) * $spare_sample}]} {$x < $x1 / double($dbu)} {set x [expr {$x + $spare_sample}]} {
        if {$x < $strip_west} continue
        incr east
        set count 0
        foreach group $groups { incr count [reaches $group [list $x $y]] }
        if {$count >= 2} { incr twice }
    }
}
puts [format "spares: %d groups added for reach, %d groups of %d cells in all, %d row points sampled" \
    $added $spare_count [llength $group_masters] $sampled]
puts [format "spares: %.1f%% of %d row points east of the strips' west end reach two groups or more" \
    [expr {100.0 * $twice / max($east, 1)}] $east]
