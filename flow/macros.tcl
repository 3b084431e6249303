# Macro strips

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

# Each strip holds two macros and ends short of the east core edge, so the
# east strip of rows runs the full height for the north-south wiring.
set east_x [expr {$core_right - $macro_east_gap - $macro_width}]
set east_x [expr {$core_left + floor(($east_x - $core_left) / $site_width) * $site_width}]
set west_x [expr {$east_x - $macro_gap - $macro_width}]
set strip_west $west_x

# Records R0 and R1 are flush with the north core edge with their pins facing
# south, records R2 and R3 flush with the south edge facing north, and the
# profiles C0 and C1 midway, facing south.
set middle_y [expr {$core_bottom + round(($core_top - $core_bottom - $macro_height) / 2 / $track_y) * $track_y}]
set strips [dict create \
    g_record {0 {north west} 1 {north east} 2 {south west} 3 {south east}} \
    g_profile {0 {middle west} 1 {middle east}}]
set strip_y [dict create north [expr {$core_top - $macro_height}] middle $middle_y south $core_bottom]
set strip_orient [dict create north R0 middle R0 south MX]
set column_x [dict create west $west_x east $east_x]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {^(g_record|g_profile)\\?\[(\d)\\?\]\.} [$inst getName] -> array index]} {
        error "macro [$inst getName] belongs to no strip"
    }
    lassign [dict get $strips $array $index] strip column
    $inst setOrient [dict get $strip_orient $strip]
    $inst setLocation [expr {round([dict get $column_x $column] * $dbu)}] [expr {round([dict get $strip_y $strip] * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-28s %-6s %-4s at %.2f %.2f" [$inst getName] $strip [$inst getOrient] [dict get $column_x $column] [dict get $strip_y $strip]]
}

# Macros inside the core, on the manufacturing grid and apart
set grid [[$db getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend placed $inst
}

# No rows under the macros or in their keep-out
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
