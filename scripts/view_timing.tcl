# Port timing through the hand-off views against the block's flat timing, one mode and corner a session

source flow/config_route.tcl
source flow/budgets.tcl
set stage $::env(READBACK_STAGE)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set tag $corner
if {$mode ne "func"} { set tag ${mode}_$corner }
set out_dir $::env(READBACK_DIR)
set view_dir $::env(READBACK_VIEWS)
file mkdir $out_dir
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
set figures $out_dir/flat_$tag.tsv

# Interfaces and their ports
# Shift mode also times the data ports, within the tester's window. Its
# constraints hold scan_en and test_mode constant, so they have no arcs.
set interfaces {
    smp      input  {smp_valid smp_rx[*] smp_i[*] smp_q[*]}
    chirp    input  {chirp_start}
    ready    input  {m_axis_tready}
    stream   output {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    ring_in  input  {ring_in_data[*] ring_in_frame}
    ring_out output {ring_out_data[*] ring_out_frame}
}
if {$mode eq "shift"} {
    lappend interfaces \
        scan_in       input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
        scan_out      output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} \
        ring_scan_in  input  {scan_in[7]} \
        ring_scan_out output {scan_out[7]}
}

# Worst setup (max) and hold (min) slack of every port, with the
# reconvergence credit of that path: {port {max {slack credit} min {...}}}
# A port without a path is an error, or with missing set an empty entry.
proc port_slacks {interfaces {missing error}} {
    set found {}
    foreach {name direction patterns} $interfaces {
        set side [dict get {input -from output -to} $direction]
        foreach port [get_ports $patterns] {
            foreach delay {max min} {
                set worst {}
                foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack [expr {abs([$path crpr]) * 1e9}]] }
                }
                if {![llength $worst] && $missing eq "error"} {
                    error "no $delay path [dict get {input from output to} $direction] [get_full_name $port]"
                }
                dict set found [get_full_name $port] $delay $worst
            }
        }
    }
    return $found
}

proc pin_named {name} { get_pins [string map {[ \\[ ] \\]} $name] }

# Full paths of the ports in READBACK_PATHS, for the record
source scripts/port_paths.tcl
set path_ports [expr {[info exists ::env(READBACK_PATHS)] ? $::env(READBACK_PATHS) : ""}]

# Flat timing: routed netlist, view parasitics and the block's constraints
if {$stage eq "flat"} {
    read_db $::env(READBACK_LAYOUT)
    foreach lib $libs { read_liberty $lib }
    source flow/parasitics.tcl
    set spef $view_dir/tethys_demux_$corner.spef
    set ::clock_tree_built 1
    read_spef $spef

    # Sign-off's run of the same layout, where one is named
    # Its table holds the worst path of every endpoint, and the register
    # that each clock's budgets count from.
    set signoff_dir $::env(READBACK_SIGNOFF)
    set signoff_references {}
    set signoff_paths {}
    if {$signoff_dir ne ""} {
        if {![file exists $signoff_dir/report.json]} {
            puts "FAIL no sign-off report in $signoff_dir"
            exit 1
        }
        set report [open $signoff_dir/report.json]
        set text [read $report]
        close $report
        set layout [lindex [exec sha256sum $::env(READBACK_DEF)] 0]
        if {![regexp {"[^"]*tethys_demux\.def": "([0-9a-f]+)"} $text -> judged] || $judged ne $layout} {
            puts "FAIL sign-off run $signoff_dir is of another layout than $::env(READBACK_DEF)"
            exit 1
        }
        set source [open [lindex [glob $signoff_dir/timing/$mode/${corner}_*/sta.tsv] 0]]
        while {[gets $source line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "reference"} { dict set signoff_references [lindex $fields 1] [lrange $fields 2 3] }
            lassign $fields kind delay check - slack endpoint startpoint
            if {$kind ne "slack" || $check ni {setup hold {output setup} {output hold}}} continue
            set port [expr {[string match output* $check] ? $endpoint : $startpoint}]
            if {![dict exists $signoff_paths $port $delay] || $slack < [lindex [dict get $signoff_paths $port $delay] 0]} {
                dict set signoff_paths $port $delay [list $slack $startpoint $endpoint]
            }
        }
        close $source
        if {[dict size $signoff_references] != 2} {
            puts "FAIL sign-off's table for $corner names no reference register for each clock"
            exit 1
        }
    }

    # Port budgets count from the reference register's clock arrival, stated
    # as a number. The router and sign-off may each find another register
    # nearest the mean clock arrival, and the budgets here count from
    # sign-off's, so that both time the same constraints.
    set references {}
    dict for {clock fields} $signoff_references { dict set references $clock [pin_named [lindex $fields 0]] }
    hold_port_delays 0 $references
    read_sdc constraints/$mode.sdc
    read_spef $spef
    release_port_delays
    foreach budget [counted_port_delays] {
        lassign $budget direction side clock delay ports
        set_${direction}_delay -clock $clock -$side $delay $ports
    }

    set table [open $figures w]
    dict for {clock pin} [held_reference_pins] {
        puts $table [join [list reference $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]] \t]
        if {[dict exists $signoff_references $clock]} {
            puts $table [join [list signoff_reference $clock [lindex [dict get $signoff_references $clock] 1]] \t]
        }
    }
    set flat_slacks [port_slacks $interfaces]
    dict for {port sides} $flat_slacks {
        dict for {delay worst} $sides { puts $table [join [list port $port $delay {*}$worst] \t] }
    }

    # Each port's worst path in sign-off's table, timed here again
    dict for {port sides} $signoff_paths {
        if {![dict exists $flat_slacks $port]} continue
        dict for {delay path} $sides {
            lassign $path slack startpoint endpoint
            if {$startpoint eq $port} {
                set same [find_timing_paths -from [get_ports $port] -to [pin_named $endpoint] -path_delay $delay]
            } else {
                set same [find_timing_paths -through [pin_named $startpoint] -to [get_ports $port] -path_delay $delay]
            }
            puts $table [join [list signoff $port $delay $slack [get_property [lindex $same 0] slack]] \t]
        }
    }
    close $table
    if {[llength $path_ports]} { report_port_paths $out_dir/paths_flat_$tag.rpt $path_ports }
    exit
}

# Top netlist: the block's ports, passed straight to one instance
set netlist [open $view_dir/tethys_demux.v]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "$direction $range$name;" $name
    }
}
close $netlist
set top [open $out_dir/soc_top.v w]
puts $top "module soc_top ([join [dict values $declarations] {, }]);"
foreach declaration [dict keys $declarations] { puts $top " $declaration" }
puts $top " tethys_demux u_demux ([join [lmap name [dict values $declarations] { string cat .$name ( $name ) }] {, }]);"
puts $top "endmodule"
close $top

# Views: the block's abstract and the model of this corner
set model $::env(READBACK_MODEL)
read_lef $tech_lef
read_lef $cell_lef
read_lef $view_dir/tethys_demux.lef
foreach lib $libs { read_liberty $lib }
read_liberty $model
read_verilog $out_dir/soc_top.v
link_design soc_top

# Flat figures
set flat [open $figures]
set reference {}
set signoff_reference {}
set flat_slacks {}
set signoff_slacks {}
foreach line [split [string trim [read $flat]] "\n"] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference { dict set reference [lindex $fields 1] [lrange $fields 2 4] }
        signoff_reference { dict set signoff_reference [lindex $fields 1] [lindex $fields 2] }
        port { dict set flat_slacks [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4] }
        signoff { dict set signoff_slacks [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4] }
    }
}
close $flat

# Budgets at the top's ports
# The top's tree clocks the block's neighbours when the block's own registers
# see the clock, so every port delay counts from the reference register's
# clock arrival. The views state that arrival in each port delay, and those
# delays take the place of the constraints' own.
foreach command {set_input_delay set_output_delay} {
    rename $command block_$command
    proc $command {args} {}
}

# The block's derates stay on: the model's clock-to-output arcs carry none,
# while its setup and hold checks already hold the block's own.
source constraints/$mode.sdc
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename block_$command $command
}
source $view_dir/tethys_demux_[expr {$mode eq "func" ? "" : "${mode}_"}]${corner}_budgets.sdc
set_propagated_clock [all_clocks]
set top_slacks [port_slacks $interfaces missing]
if {[llength $path_ports]} { report_port_paths $out_dir/paths_top_$tag.rpt $path_ports }

# Comparison
# The model keeps no clock tree of its own, so the top can't credit a clock
# path that two registers share. The views are held to the flat slack less
# any such credit, which is none while every budget is a number. No port may
# read more optimistically through the views than in sign-off.
set tolerance $::env(READBACK_TOLERANCE_NS)
set signoff_tolerance $::env(READBACK_SIGNOFF_TOLERANCE_NS)
set arrival_tolerance $::env(READBACK_SIGNOFF_ARRIVAL_PCT)
set failures {}
proc figure_text {value form} { if {$value eq ""} { return - } else { return [format $form $value] } }

set lines {}
set above {}
dict for {clock times} $reference {
    lassign $times early late pin
    set line [format "reference %-8s %s early %.3f late %.3f ns" $clock $pin $early $late]
    if {[dict exists $signoff_reference $clock]} {
        set signoff [dict get $signoff_reference $clock]
        set mean [expr {($early + $late) / 2}]
        set gap [expr {100.0 * ($mean / $signoff - 1)}]
        append line [format ", mean %.3f against sign-off's %.3f (%+.1f%%)" $mean $signoff $gap]
        if {abs($gap) > $arrival_tolerance} { lappend failures [format "FAIL reference %s mean arrival %.3f sign-off %.3f" $clock $mean $signoff] }
    }
    lappend lines $line
}
lappend lines "tolerance $tolerance ns views against flat less credit and views above sign-off, $signoff_tolerance ns and $arrival_tolerance% of the arrival flat against sign-off"
set width [tcl::mathfunc::max 9 {*}[lmap {name direction patterns} $interfaces { string length $name }]]
lappend lines [format "%-${width}s %-5s %7s %7s %7s %7s %8s %7s" interface check views flat credit gap sign-off gap]

foreach {name direction patterns} $interfaces {
    foreach delay {max min} {
        set worst [dict create views {} flat {} credit {} gap {} signoff {} signoff_gap {}]
        foreach port [get_ports $patterns] {
            set port [get_full_name $port]
            set views [lindex [dict get $top_slacks $port $delay] 0]
            lassign [dict get $flat_slacks $port $delay] flat credit
            if {[dict get $worst flat] eq "" || $flat < [dict get $worst flat]} {
                dict set worst flat $flat
                dict set worst credit $credit
            }
            if {$views eq ""} {
                lappend failures [format "FAIL %s %s no path through the views, flat %.3f" $port $delay $flat]
            } else {
                set gap [expr {$views - ($flat - $credit)}]
                if {abs($gap) > $tolerance} {
                    lappend failures [format "FAIL %s %s views %.3f flat %.3f credit %.3f" $port $delay $views $flat $credit]
                }
                if {[dict get $worst views] eq "" || $views < [dict get $worst views]} { dict set worst views $views }
                if {[dict get $worst gap] eq "" || abs($gap) > abs([dict get $worst gap])} { dict set worst gap $gap }
            }
            if {![dict exists $signoff_slacks $port $delay]} continue
            lassign [dict get $signoff_slacks $port $delay] signoff same
            if {$views ne "" && ($above eq "" || $views - $signoff > [lindex $above 0])} {
                set above [list [expr {$views - $signoff}] $port [dict get {max setup min hold} $delay]]
            }
            if {$views ne "" && $views - $signoff > $tolerance} {
                lappend failures [format "FAIL %s %s views %.3f sign-off %.3f" $port $delay $views $signoff]
            }
            set signoff_gap [expr {$same - $signoff}]
            if {abs($signoff_gap) > $signoff_tolerance} {
                lappend failures [format "FAIL %s %s flat %.3f sign-off %.3f" $port $delay $same $signoff]
            }
            if {[dict get $worst signoff] eq "" || $signoff < [dict get $worst signoff]} { dict set worst signoff $signoff }
            if {[dict get $worst signoff_gap] eq "" || abs($signoff_gap) > abs([dict get $worst signoff_gap])} {
                dict set worst signoff_gap $signoff_gap
            }
        }
        set row [list $name [dict get {max setup min hold} $delay]]
        foreach {column form} {views %.3f flat %.3f credit %.3f gap %+.3f signoff %.3f signoff_gap %+.3f} {
            lappend row [figure_text [dict get $worst $column] $form]
        }
        lappend lines [format "%-${width}s %-5s %7s %7s %7s %7s %8s %7s" {*}$row]
    }
}

set report [open $out_dir/readback_$tag.rpt w]
puts $report "corner $corner, mode $mode, model [file tail $model]"
puts $report [join $lines "\n"]
if {![dict size $signoff_slacks]} { puts $report "note: no sign-off run named, so sign-off's figures were not compared" }
if {[llength $above]} { puts $report [format "views above sign-off: at most %+.3f ns (%s %s)" {*}$above] }
if {[llength $failures]} { puts $report [join $failures "\n"] }
puts $report "views-readback [string map {_ { }} $tag]: [expr {[llength $failures] ? "FAIL, [llength $failures] figures off" : "PASS"}]"
close $report
puts [exec cat $out_dir/readback_$tag.rpt]
exit [expr {[llength $failures] > 0}]
