# Scan flops

# Every flop becomes its scan twin with the same name and connections. Its
# test enable joins scan_en, and its scan input is stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $plain]] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
