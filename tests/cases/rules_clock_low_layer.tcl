# Bad input for scripts/check_rules.tcl, rule (a): 5 um of M4 added to the clk net, away from its pins
# Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/rules_clock_low_layer.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set net [[$block findBTerm clk] getNet]

# The piece lies 10 um above the south edge, under the middle of the outline, where the clk net has no pin.
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {[$die yMin] + 10 * $dbu}]
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5 * $dbu}] $y
$encoder end
puts "[$net getName]: M4 wire added at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"

write_db $::env(BAD_ODB)
