# Hand-off views at the corner VIEW_CORNER (slow or fast) for the mode VIEW_MODE
# (func, the default, or shift), or without a corner the SDC of VIEW_MODE

source flow/config_route.tcl
set out_dir $build_dir/views
file mkdir $out_dir
read_db $build_dir/final/tethys_demux.odb

# Constraints of a mode, as timed on the built tree at the slow corner
if {![info exists ::env(VIEW_CORNER)]} {
    set mode $::env(VIEW_MODE)
    foreach lib $slow_libs { read_liberty $lib }
    source flow/parasitics.tcl
    set spef $out_dir/tethys_demux_slow.spef
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc constraints/$mode.sdc
    read_spef $spef
    # The 120 MHz grade's constraints carry its period in their name
    set grade [expr {[info exists ::env(VIEW_GRADE)] ? "$::env(VIEW_GRADE)_" : ""}]
    write_sdc $out_dir/tethys_demux_$grade$mode.sdc
    exit
}

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set model tethys_demux_$corner
if {$mode ne "func"} { set model tethys_demux_${mode}_$corner }
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] { read_liberty $lib }
source flow/parasitics.tcl

# Parasitics of the final layout at the corner
set spef $out_dir/tethys_demux_$corner.spef
if {$mode eq "func"} { file copy -force $build_dir/final/tethys_demux_$corner.spef $spef }

# Constraints without the input drivers
# The driving cells name the slow library, and a model timed behind them
# would carry slow input edges into the fast view. The chip drives the pins
# with its own cells.
set source [open constraints/$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc $out_dir/${mode}_${corner}_undriven.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

# The parasitics come before the constraints, which take the mean clock
# arrival from them, and again after, since set_load changes the port nets.
source flow/budgets.tcl
hold_port_delays 1
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef
release_port_delays

write_timing_model -library_name $model $out_dir/$model.lib

# Port budgets at the block's pins
# The reference register's arrivals are taken behind the constraints' own
# input drivers, as in the block's timing, and added to each delay.
foreach line [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}] { eval $line }
set budgets [open $out_dir/${model}_budgets.sdc w]
puts $budgets "# Port budgets of tethys_demux at the $corner corner, $mode mode"
puts $budgets "# Each delay counts from the clock edge at the block's clock pin, driven as the"
puts $budgets "# constraints drive it. Written by flow/views.tcl from constraints/$mode.sdc."
dict for {clock pin} [held_reference_pins] {
    puts $budgets [format "# %s reference register %s, early %.4f ns, late %.4f ns" \
        $clock [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach budget [counted_port_delays] {
    lassign $budget direction side clock delay ports
    set names [join [lmap port $ports { get_full_name $port }]]
    puts $budgets [format "set_%s_delay -clock %s -%s %.4f \[get_ports {%s}\]" $direction $clock $side $delay $names]
}
close $budgets

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $out_dir/tethys_demux.lef
    write_verilog $out_dir/tethys_demux.v
}
