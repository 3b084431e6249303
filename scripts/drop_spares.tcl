# A copy of a placed DEF without one group of spare cells

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(DROP_DEF)

set block [ord::get_db_block]
set group $::env(DROP_GROUP)
set dropped 0
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr dropped
}
foreach net [$block getNets] {
    if {[string match ${group}_* [$net getName]]} { odb::dbNet_destroy $net }
}
if {!$dropped} { error "drop: no cell of $group" }
puts "drop: $dropped cells of $group removed"
write_def $::env(DROP_OUT)
