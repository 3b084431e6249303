# Places of the routed database's cells and the spare cells that are free
#
# A spare is free while every input but its clock sits on a tie net.

source flow/config_route.tcl
set base_dir $::env(ECO_BASE)
read_db $base_dir/final/tethys_demux.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set handle [open $build_dir/inventory.tsv w]
puts $handle "instance\tmaster\tx\ty\tspare"
set free 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_cells [$master getName]] >= 0} continue
    set box [$inst getBBox]
    set spare 0
    if {[string match "${spare_prefix}\[0-9\]*" [$inst getName]] && [$master getName] ne $spare_tie} {
        set spare 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "${spare_prefix}*_low" [$net getName]]} { set spare 0 }
        }
        incr free $spare
    }
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%d" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $spare]
}
close $handle
puts "inventory: $free free spare cells"
