# Timing of a global-route database on the global router's estimate, first with the platform's layer
# capacitances and then with each routing layer's capacitance times SCALE, in the functional mode as sign-off reads
# it. Compare the second figure with the extraction of the routed database of the same netlist.
# Usage, through the flow's run target so that the corners' libraries are read:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk YEE_DESIGN=$PWD/design.json WORK_HOME=<folder> \
#       GRT_ODB=<5_1_grt.odb> SCALE=1.3 run RUN_SCRIPT=$PWD/flow/experiments/grt_estimate_scale.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRT_ODB)
unset -nocomplain ::env(YEE_FLOW)
set ::clock_tree_built 1
source $::env(YEE_ROOT)/flow/constraints/yee_tile_func.sdc
set_propagated_clock [all_clocks]

set input [open $::env(PLATFORM_DIR)/setRC.tcl]
set layers [regexp -all -inline -line {^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)$} [read $input]]
close $input
if {![llength $layers]} {
    error "no routing layer in the platform's setRC.tcl"
}
foreach scale [list 1.0 $::env(SCALE)] {
    foreach {line layer resistance capacitance} $layers {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
    }
    estimate_parasitics -global_routing
    puts [format "estimate at %.2f times the capacitance: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over the\
        slew limit" $scale [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
        [sta::max_slew_violation_count]]
}
