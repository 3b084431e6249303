# Pins

# Spread a list of pins along one edge, centred on a point and on tracks.
# Each location is the pin's centre, half its length inside the die.
proc place_edge_pins {pins edge center layer} {
    global die_width die_height pin_pitch_x pin_pitch_y pin_size track_x track_y
    lassign $pin_size width length
    if {$edge in {north south}} {
        set pitch $pin_pitch_x
        set track $track_x
        set size [list $width $length]
    } else {
        set pitch $pin_pitch_y
        set track $track_y
        set size [list $length $width]
    }
    set along [expr {round(($center - ([llength $pins] - 1) * $pitch / 2) / $track) * $track}]
    foreach pin $pins {
        switch $edge {
            north { set location [list $along [expr {$die_height - $length / 2}]] }
            south { set location [list $along [expr {$length / 2}]] }
            east { set location [list [expr {$die_width - $length / 2}] $along] }
            west { set location [list [expr {$length / 2}] $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        set along [expr {$along + $pitch}]
    }
}

# Samples west and stream east, both at mid height by the middle strip
set middle [expr {$die_height / 2}]
place_edge_pins $sample_pins west $middle $pin_layer_horizontal
place_edge_pins $stream_pins east $middle $pin_layer_horizontal

# Ring, chirp, clocks and resets north west of the north strip, test ports
# south west of the south strip
set west_strip_center [expr {($core_left + $strip_west - $macro_halo_x) / 2}]
place_edge_pins $north_pins north $west_strip_center $pin_layer_vertical
place_edge_pins $south_pins south $west_strip_center $pin_layer_vertical
