# Hand-off views at the corner VIEW_CORNER (slow or fast)

source flow/config_route.tcl
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views
file mkdir $out_dir
read_db $build_dir/final/tethys_demux.odb
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] { read_liberty $lib }
source $platform_dir/setRC.tcl

# Constraints without the input drivers
# The driving cells name the slow library, and a model timed behind them
# would carry slow input edges into the fast view. The chip drives the pins
# with its own cells.
set source [open constraints/func.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc $out_dir/func_${corner}_undriven.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

# The parasitics come before the constraints, which take the mean clock
# arrival from them, and again after, since set_load changes the port nets.
set spef $build_dir/final/tethys_demux_$corner.spef
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef

write_timing_model -library_name tethys_demux_$corner $out_dir/tethys_demux_$corner.lib
file copy -force $spef $out_dir/tethys_demux_$corner.spef

if {$corner eq "slow"} {
    write_abstract_lef $out_dir/tethys_demux.lef
    write_verilog $out_dir/tethys_demux.v
    write_sdc $out_dir/tethys_demux.sdc
}
