# Bad input for scripts/check_vt.tcl: every LVT inverter, NOR2 and AO21 swapped to its SLVT twin
# Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/vt_slvt_swap.tcl

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|NOR2x|AO21x)[0-9a-z]*_ASAP7_75t_L$} $name]} {
        $inst swapMaster [$db findMaster [regsub {_L$} $name _SL]]
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
