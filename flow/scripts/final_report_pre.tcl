# Final report: resistance of the power layers

# The platform leaves M8 and M9 without resistance, which stops the flow's drop analysis (PSM-0021). The final
# report only estimates drop; sign-off computes it with its own values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# unique names in the netlist
# Instances and nets share one namespace in Verilog. Up to run 013 the high-fanout trees of placement named a buffer
# and its output net alike; any such net still gets a suffix before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::report "yee_tile: $renamed nets renamed apart from instances"
