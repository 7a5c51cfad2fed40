# Repair on global route parasitics

# Repair slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement {*}$::env(TSO_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup where it is switched on, then hold
estimate_parasitics -global_routing
if {$::env(TSO_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
foreach cell $::env(TSO_HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing_helper -hold
foreach cell $::env(TSO_HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
global_route -start_incremental
detailed_placement {*}$::env(TSO_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report the result
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
