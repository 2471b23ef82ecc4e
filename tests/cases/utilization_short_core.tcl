# Bad input for scripts/check_utilization.tcl: the floorplan made again ten double rows shorter at the same width
# Usage: CHECK_FLOORPLAN=in.odb BAD_ODB=out.odb openroad -exit tests/cases/utilization_short_core.tcl

read_db $::env(CHECK_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cut [expr {10 * 0.54}]
set die_box [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu - $cut}]]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu - $cut}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site [[[lindex [$block getRows] 0] getSite] getName]
puts "die $die_box, core $core_box"

write_db $::env(BAD_ODB)
