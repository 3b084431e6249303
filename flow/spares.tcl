# Spare cells
#
# Groups of spare gates and flops for metal-only changes, placed and fixed
# before global placement. West of the strips (filter bank and FFT) the groups
# stand on a checkerboard of pitch spare_reach, so every point of the rows lies
# within spare_reach of a group. East of the strips' west end (ring and
# registers, record writer and streamer, canceller, rotator and coupling) they
# stand on the full square grid, so every point there reaches at least two
# groups. Any point that is still out of reach, next to a strip say, gets a
# group of its own.

set spare_count 0
set clock_net [[$block findBTerm clk] getNet]

# Rows outside the keep-outs, with room for a group clear of the macros' pins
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

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strip_west_dbu [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 0 }]]

# Group layout
# The flops and tie cells share the lower row and the gates take the row
# above. Every input but the flops' clocks is tied low, so each flop is held
# in reset and every output is constant. The flops hang on clk, so that the
# tree reaches them as balanced sinks and a metal-only change that uses one
# needs no new clock wire, and so that no register is left unclocked.
set group_rows [list {} {}]
foreach {master count} $spare_masters {
    set row [expr {[string match *dfr* $master] ? 0 : 1}]
    for {set index 0} {$index < $count} {incr index} { lset group_rows $row end+1 $master }
}
set group_inputs 0
foreach master [concat {*}$group_rows] {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} { incr group_inputs }
    }
}
set group_ties [expr {($group_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $group_ties} {incr index} { lset group_rows 0 end+1 $spare_tie }

proc row_width {masters} {
    global db
    set width 0
    foreach master $masters { incr width [[$db findMaster $master] getWidth] }
    return $width
}
set group_width [tcl::mathfunc::max [row_width [lindex $group_rows 0]] [row_width [lindex $group_rows 1]]]
set pin_clearance [expr {round($spare_macro_clearance * $dbu)}]

# Lower-left corner of the free spot of two rows nearest to a point
set rows_at [dict create]
foreach row $rows { dict lappend rows_at [lindex $row 2] $row }
set taken {}
proc free_spot {x y} {
    global rows rows_at taken group_width row_dbu site_dbu macro_boxes pin_clearance spare_reach dbu
    set best ""
    set best_distance ""
    foreach row $rows {
        lassign $row x0 x1 y0 orient
        if {abs($y0 + $row_dbu - $y) > $spare_reach * $dbu || ![dict exists $rows_at [expr {$y0 + $row_dbu}]]} continue
        foreach upper [dict get $rows_at [expr {$y0 + $row_dbu}]] {
            set left [expr {max($x0, [lindex $upper 0])}]
            set right [expr {min($x1, [lindex $upper 1])}]
            if {$right - $left < $group_width} continue
            set gx [expr {max($left, min($right - $group_width, $x - $group_width / 2))}]
            set gx [expr {$left + (($gx - $left) / $site_dbu) * $site_dbu}]
            set box [list $gx $y0 [expr {$gx + $group_width}] [expr {$y0 + 2 * $row_dbu}]]
            set clear 1
            foreach other $taken {
                if {[overlaps $box $other $row_dbu]} { set clear 0; break }
            }
            foreach other $macro_boxes {
                if {!$clear} break
                if {[overlaps $box $other $pin_clearance]} { set clear 0 }
            }
            if {!$clear} continue
            set distance [expr {abs($gx + $group_width / 2 - $x) + abs($y0 + $row_dbu - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $gx $y0 $orient [lindex $upper 3]]
                set best_distance $distance
            }
        }
    }
    return $best
}

proc overlaps {box other margin} {
    expr {[lindex $box 0] < [lindex $other 2] + $margin && [lindex $other 0] - $margin < [lindex $box 2] &&
        [lindex $box 1] < [lindex $other 3] + $margin && [lindex $other 1] - $margin < [lindex $box 3]}
}

# One group: cells abutted from the left in each row, inputs on tie cells
proc place_group {spot} {
    global db block clock_net group_rows spare_prefix spare_count spare_tie spare_tie_fanout taken group_width row_dbu
    lassign $spot x y lower_orient upper_orient
    set group [format "%s%02d" $spare_prefix $spare_count]
    set inputs {}
    set ties {}
    set cells {}
    set tie_nets {}
    foreach masters $group_rows row {0 1} orient [list $lower_orient $upper_orient] {
        set cx $x
        set counts [dict create]
        foreach master $masters {
            set kind [regsub {^sg13g2_} $master ""]
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block [$db findMaster $master] "${group}_${kind}_$number"]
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
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }
    foreach tie $ties {
        set net [odb::dbNet_create $block "[$tie getName]_low"]
        [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $net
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
    return [list [expr {$x + $group_width / 2}] [expr {$y + $row_dbu}]]
}

# Lattice points
# The core is cut into cells of at most spare_reach on a side, with a point at
# the centre of each, so every point of a cell lies within spare_reach of its
# own. West of the strips only every other cell, as on a checkerboard, has a
# point. A point inside a strip or its keep-out goes to the nearest free spot.
set columns [expr {int(ceil([$core dx] / ($spare_reach * $dbu)))}]
set lines [expr {int(ceil([$core dy] / ($spare_reach * $dbu)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($lines)}]
set centers {}
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        if {$x < $strip_west_dbu && ($column + $line) % 2} continue
        set spot [free_spot $x $y]
        if {$spot eq ""} { error "spares: no free spot near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]" }
        lappend centers [place_group $spot]
    }
}
puts "spares: [llength $centers] groups on the lattice of $columns by $lines cells"

# Points of the rows out of reach
# The rows are sampled on a square grid of spare_sample um, and a group goes
# to the first point out of reach until none is left.
set reach_um $spare_reach
set points {}
foreach row $rows {
    lassign $row x0 x1 y0
    set y [expr {($y0 + $row_dbu / 2) / double($dbu)}]
    set y_sample [expr {round($y / $spare_sample) * $spare_sample}]
    if {abs($y - $y_sample) > $row_height / 2} continue
    for {set x [expr {ceil($x0 / double($dbu) / $spare_sample) * $spare_sample}]} {$x <= $x1 / double($dbu)} {set x [expr {$x + $spare_sample}]} {
        lappend points [list $x $y]
    }
}
proc beyond {points center} {
    global reach_um dbu
    set cx [expr {[lindex $center 0] / double($dbu)}]
    set cy [expr {[lindex $center 1] / double($dbu)}]
    lmap point $points { if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) > $reach_um} { set point } else continue }
}
foreach center $centers { set points [beyond $points $center] }
set added 0
while {[llength $points]} {
    lassign [lindex $points 0] x y
    set spot [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$spot eq ""} { error "spares: no free spot near $x $y" }
    set center [place_group $spot]
    lappend centers $center
    set points [beyond $points $center]
    incr added
    if {$added > 50} { error "spares: more than 50 groups added for reach" }
}
puts "spares: $added groups added for reach, $spare_count groups in all, [expr {$spare_count * [llength [concat {*}$group_rows]]}] cells"
