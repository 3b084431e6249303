# Clock plan for the macro strips: a clock gate per region, region roots and the east trunk

source flow/config_route.tcl
set out_dir $build_dir/cts
file mkdir $out_dir
read_db $build_dir/place/4_repair.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Regions
# No vertical layer crosses a macro, so a clock net whose loads lie on both
# sides of a strip is routed round its end, far longer than the tree builder
# estimates. The rows form four regions: the west strip, the north and south
# bands with the rows east of them, and the east strip beside the macro
# strips. Every clock net below the trunk keeps to one.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set strip_west [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes { $box xMin }]] / $dbu}]
set strip_east [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes { $box xMax }]] / $dbu}]
set strip_bottoms [lsort -unique -integer [lmap box $macro_boxes { $box yMin }]]
if {[llength $strip_bottoms] != 3} {
    error "clock plan: expected three macro strips, found [llength $strip_bottoms]"
}
foreach box $macro_boxes {
    if {[$box yMin] == [lindex $strip_bottoms 1]} {
        set middle_bottom [expr {[$box yMin] / $dbu}]
        set middle_top [expr {[$box yMax] / $dbu}]
    }
    if {[$box yMin] == [lindex $strip_bottoms 0]} { set south_top [expr {[$box yMax] / $dbu}] }
    if {[$box yMin] == [lindex $strip_bottoms 2]} { set north_bottom [expr {[$box yMin] / $dbu}] }
}
set north_y [expr {($middle_top + $north_bottom) / 2}]
set south_y [expr {($south_top + $middle_bottom) / 2}]
puts [format "clock plan: strips from x %.1f to %.1f, north band at y %.1f, south band at y %.1f" \
    $strip_west $strip_east $north_y $south_y]

proc region_at {x y} {
    if {$x < $::strip_west} { return west }
    if {$y > $::middle_top && $y < $::north_bottom} { return north }
    if {$y > $::south_top && $y < $::middle_bottom} { return south }
    if {$x > $::strip_east} { return east }
    # Clock pins on the macros' edges face a band
    if {$y >= $::north_bottom} { return north }
    if {$y <= $::south_top} { return south }
    if {$y - $::middle_bottom < $::middle_top - $y} { return south }
    return north
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc pin_region {iterm} { region_at {*}[pin_location $iterm] }

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc loads_by_region {net} {
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { dict lappend groups [pin_region $iterm] $iterm }
    }
    return $groups
}

source flow/clock_nets.tcl

set clock_port [$block findBTerm clk]

# A clock gate per region
# Where a gate's flops lie in several regions, the gate stays with the region
# that holds most of them and a copy with the same enable serves each other
# region. The gates are taken from the leaves up, so a copy of a gate that
# drives another gate finds that gate's copies in place. An inverter or buffer
# of the RTL's clock paths ahead of gates in several regions is copied in the
# same way (the inverted clock of a profile SRAM's request gate).
set gate_master [$db findMaster $clock_gate_cell]
set copies 0
foreach net [lreverse [clock_nets [$clock_port getNet]]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
    set gate [$driver getInst]
    set master [$gate getMaster]
    # Each spare clock gate serves one region and stays where the floorplan
    # put it
    if {[string match $spare_prefix* [$gate getName]]} continue
    if {$master ne $gate_master && ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    set groups [loads_by_region $net]
    set home [lindex [lsort -decreasing -integer -index 1 [lmap {region loads} $groups { list $region [llength $loads] }]] 0 0]
    foreach {region loads} $groups {
        if {$region eq $home} {
            place_at $gate {*}[centre $loads]
            continue
        }
        set copy [odb::dbInst_create $block $master "[$gate getName]_$region"]
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            # The scan enable tree is held against changes
            set held [$input isDoNotTouch]
            $input setDoNotTouch 0
            [$copy findITerm [[$iterm getMTerm] getName]] connect $input
            $input setDoNotTouch $held
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_$region"]
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_at $copy {*}[centre $loads]
        incr copies
    }
}
puts "clock plan: $copies copies of clock gates, inverters and buffers"

# Region roots
# The port's loads are split by region, each behind a root buffer of its own.
# The west, north and south roots stand in the west strip, at the west ends
# of the bands, so that the nets between the port and the roots stay in the
# west strip.
set buffer_master [$db findMaster $clock_root_buffer]
set roots [dict create]
foreach {region loads} [loads_by_region [$clock_port getNet]] {
    set root [odb::dbInst_create $block $buffer_master clock_root_$region]
    set root_net [odb::dbNet_create $block clock_$region]
    [$root findITerm X] connect $root_net
    [$root findITerm A] connect [$clock_port getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    set entry_x [expr {$strip_west - $clock_root_inset}]
    switch $region {
        north { place_at $root $entry_x $north_y }
        south { place_at $root $entry_x $south_y }
        default { place_at $root {*}[centre $loads] }
    }
    dict set roots $region $root
}

# East trunk
# The east strip is fed along the band nearer its loads, by buffers at most
# clock_trunk_step apart, from the west end of the band to the east strip and
# on to the east root.
if {[dict exists $roots east]} {
    set east_root [dict get $roots east]
    lassign [pin_location [$east_root findITerm A]] east_x east_y
    set band_y [expr {abs($east_y - $north_y) <= abs($east_y - $south_y) ? $north_y : $south_y}]
    set turn_x [expr {$strip_east + $clock_root_inset}]
    set entry_x [expr {$strip_west - $clock_root_inset}]
    set steps [expr {int(ceil(($turn_x - $entry_x) / $clock_trunk_step))}]
    set points {}
    for {set step 0} {$step <= $steps} {incr step} {
        lappend points [list [expr {$turn_x - ($turn_x - $entry_x) * $step / $steps}] $band_y]
    }
    set load [$east_root findITerm A]
    set index 0
    foreach point $points {
        set trunk [odb::dbInst_create $block $buffer_master clock_trunk_$index]
        set trunk_net [odb::dbNet_create $block clock_trunk_net_$index]
        [$trunk findITerm X] connect $trunk_net
        set source_net [$load getNet]
        $load disconnect
        $load connect $trunk_net
        [$trunk findITerm A] connect $source_net
        place_at $trunk {*}$point
        set load [$trunk findITerm A]
        incr index
    }
    puts "clock plan: east trunk of $index buffers along y [format %.1f $band_y]"
}

# The tree builder and the repairs keep the roots and the trunk
foreach inst [$block getInsts] {
    if {[string match clock_root_* [$inst getName]] || [string match clock_trunk_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Placement of the new cells
detailed_placement
check_placement -verbose

# No clock net below the port has loads both north and south of the middle
# strip. East and west meet only along a band, which the routes after the
# tree show.
set crossing 0
foreach net [lrange [clock_nets [$clock_port getNet]] 1 end] {
    set regions [dict keys [loads_by_region $net]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend regions [pin_region $driver] }
    if {"north" in $regions && "south" in $regions} {
        puts "clock plan: [$net getName] spans [lsort -unique $regions]"
        incr crossing
    }
}
if {$crossing} {
    error "clock plan: $crossing clock nets cross the middle strip"
}

write_db $out_dir/1_plan.odb
write_verilog $out_dir/1_plan.v
