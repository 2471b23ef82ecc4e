# Bad input for scripts/check_rules.tcl, rule (c): 3 um of the cur_ready net on the reserved M7 track nearest the
# middle of the outline
# Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/rules_reserved_track_wire.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# every fourth M7 track from the first is reserved (reserved_tracks.tcl)
set tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set x [lindex $tracks 0]
for {set i 0} {$i < [llength $tracks]} {incr i 4} {
    if {abs([lindex $tracks $i] - $middle) < abs($x - $middle)} {
        set x [lindex $tracks $i]
    }
}

set net [[$block findBTerm cur_ready] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 3 * $dbu}]
$encoder end
puts "[$net getName]: M7 wire added on the reserved track at x = [expr {double($x) / $dbu}]"

write_db $::env(BAD_ODB)
