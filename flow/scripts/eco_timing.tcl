# ECO: timing of one database in one mode, with extracted parasitics, at SS and FF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# Extraction leaves the wires in memory in a state that the detailed router reads as broken (DRT-0206, every pin of
# untouched nets unvisited), so it never runs in the session that routes. It runs here, and the repair reads the SPEF.
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
if {$::env(ECO_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
proc read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# constraints of the mode as sign-off reads them, with scan_en at 0 in the functional mode
# The port budgets ask for the clock arrivals, so the parasitics come first. They are read again afterwards, since
# the timer keeps the reduced nets that it made before the SDC set the output loads.
unset -nocomplain ::env(YEE_FLOW)
read_parasitics $spef
set ::clock_tree_built 1
source $::env(YEE_ROOT)/flow/constraints/yee_tile_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

set name "[file rootname $::env(ECO_ODB)] $::env(ECO_MODE)"
set lines [list \
    [format "%-18s setup %8.1f ps at SS, TNS %8.1f ps, %5d endpoints" $name \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [sta::endpoint_violation_count max]] \
    [format "%-18s hold  %8.1f ps at FF, TNS %8.1f ps, %5d endpoints" $name \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [sta::endpoint_violation_count min]] \
    [format "%-18s %d pins over the slew limit, %d over the capacitance limit" $name \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]]
set output [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
foreach line $lines {
    puts $output $line
    utl::report "yee_tile: eco: $line"
}
close $output

report_checks -path_delay max -corner slow -fields {cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
