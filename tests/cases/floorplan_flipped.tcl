# Bad input for scripts/check_floorplan.tcl: the placed database with one memory flipped in y, one field pin moved
# to the north edge and the reserved M6 obstruction nearest the middle of the die moved up by one track. Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/floorplan_flipped.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[regexp {^u_ram_ex0[./]u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
set box [[lindex [[$block findBTerm {fld_data[0]}] getBPins] 0] getBBox]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
set top [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name {fld_data[0]} -layer M5 -location [list $x $top] -pin_size {0.024 0.240} -force_to_die_boundary

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set nearest ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && ($nearest eq "" ||
            abs([$box yMin] - $middle) < abs([[$nearest getBBox] yMin] - $middle))} {
        set nearest $obstruction
    }
}
set box [$nearest getBBox]
set pitch [expr {round(0.064 * [$block getDbUnitsPerMicron])}]
odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] \
    [expr {[$box yMax] + $pitch}]
odb::dbObstruction_destroy $nearest

write_db $::env(BAD_ODB)
