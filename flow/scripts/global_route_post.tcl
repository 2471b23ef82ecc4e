# Global routing: repair with the global router's parasitics

# The flow's own repair at this stage is off (SKIP_INCREMENTAL_REPAIR), since its hold pass resized about one cell a
# second over thousands of scan endpoints (run 013). Slew, capacitance and setup are repaired here, hold was repaired
# after the tree. Without this step the routed wires met cells sized for the placement estimate (run 014: 3,903 pins
# over the slew limit and -448 ps at SS in sign-off).
source $::env(YEE_ROOT)/flow/scripts/padding.tcl

# slew and capacitance
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_electrical_before.rpt
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# setup
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_electrical.rpt
write_guides $::env(RESULTS_DIR)/route.guide
