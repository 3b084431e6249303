# Port budgets with the reference register's clock arrival stated as a number

# Keep the port delays of the constraints that follow
# Each call is kept as {direction words}, and set as well where apply is 1. A
# reference pin in it can be swapped for another register's clock pin by
# reference_pins {clock pin}.
proc hold_port_delays {{apply 0} {reference_pins {}}} {
    set ::held_port_delays {}
    set ::held_apply $apply
    set ::held_reference_pins $reference_pins
    foreach direction {input output} {
        rename set_${direction}_delay constraint_set_${direction}_delay
        proc set_${direction}_delay {args} [string map [list DIRECTION $direction] {
            set at [lsearch -exact $args -reference_pin]
            if {$at >= 0} {
                set clock [clock_name [lindex $args [lsearch -exact $args -clock]+1]]
                if {[dict exists $::held_reference_pins $clock]} {
                    set args [lreplace $args $at+1 $at+1 [dict get $::held_reference_pins $clock]]
                }
            }
            lappend ::held_port_delays [list DIRECTION $args]
            if {$::held_apply} { constraint_set_DIRECTION_delay {*}$args }
        }]
    }
}

proc release_port_delays {} {
    foreach direction {input output} {
        rename set_${direction}_delay {}
        rename constraint_set_${direction}_delay set_${direction}_delay
    }
}

proc clock_name {clock} {
    foreach known [all_clocks] {
        if {$known eq $clock || [get_name $known] eq $clock} { return [get_name $known] }
    }
    error "no clock $clock"
}

# The held delays with the arrival added: {direction side clock delay ports}
# A budget counts from the reference register's late arrival for setup and
# from its early one for hold, on inputs and outputs alike, and no clock path
# is shared with it. That is how sign-off reads a delay with -reference_pin.
# The router takes the early arrival for output setup and the late one for
# output hold instead, less the clock path that the two registers share, which
# reads outputs up to 0.17 ns tighter.
proc counted_port_delays {} {
    set counted {}
    foreach call $::held_port_delays {
        lassign $call direction words
        set clock [clock_name [lindex $words [lsearch -exact $words -clock]+1]]
        set at [lsearch -exact $words -reference_pin]
        set pin [expr {$at >= 0 ? [lindex $words $at+1] : ""}]
        set value ""
        set index 0
        foreach word $words {
            if {[string is double -strict $word] && [lindex $words $index-1] ni {-clock -reference_pin}} {
                set value $word
                break
            }
            incr index
        }
        if {$value eq ""} { error "no delay value in set_${direction}_delay $words" }
        set sides [lmap side {max min} { expr {"-$side" in $words ? $side : [continue]} }]
        if {![llength $sides]} { set sides {max min} }
        foreach side $sides {
            set arrival 0.0
            if {$pin ne ""} { set arrival [get_property $pin [dict get {max arrival_max_rise min arrival_min_rise} $side]] }
            set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            lappend counted [list $direction $side $clock $delay [lindex $words end]]
        }
    }
    return $counted
}

# The reference register of each clock in the held delays: {clock pin}
proc held_reference_pins {} {
    set pins {}
    foreach call $::held_port_delays {
        set words [lindex $call 1]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} continue
        dict set pins [clock_name [lindex $words [lsearch -exact $words -clock]+1]] [lindex $words $at+1]
    }
    return $pins
}
