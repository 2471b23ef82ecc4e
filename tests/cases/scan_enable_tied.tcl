# Bad input for scripts/check_scan.tcl: the middle flop of chain 3 with its scan enable tied low
# Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/scan_enable_tied.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# the flop whose SI a net reaches through buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

set chain {}
set flop [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
while {$flop ne "NULL"} {
    lappend chain $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
}
set flop [lindex $chain [expr {[llength $chain] / 2}]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "[$flop getName] (flop [expr {[llength $chain] / 2 + 1}] of [llength $chain] in chain 3): SE tied low"

write_db $::env(BAD_ODB)
