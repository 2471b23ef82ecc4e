# Bad input for scripts/check_rules.tcl, rule (b): one scan flop moved against its left neighbour
# Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/rules_padding_abutted.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# cells of each row that occupy their sites (fillers and decaps aside)
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# the first scan flop that has a neighbour on its left, moved to touch it
set moved NULL
foreach y [lsort -integer [dict keys $rows]] {
    set cells [lsort -integer -index 0 [dict get $rows $y]]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        set inst [lindex $cells $i 2]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set moved $inst
            set left [lindex $cells [expr {$i - 1}] 1]
            break
        }
    }
    if {$moved ne "NULL"} {
        break
    }
}
if {$moved eq "NULL"} {
    error "no scan flop with a left neighbour"
}
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation $left [lindex [$moved getLocation] 1]
$moved setPlacementStatus $status
puts "[$moved getName] moved against its left neighbour"

write_db $::env(BAD_ODB)
