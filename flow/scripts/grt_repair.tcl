# Repair on global route parasitics

source [file dirname [info script]]/checks.tcl

# Release the clock gates
# The clock tree stage kept every clock driver from repair, and a kept gate's enable pin cannot take a
# buffer either, which stopped design repair here (RSZ-3006 on a read-register gate's enable). The gates
# drive clock nets, which design repair leaves alone, so only their enable nets change.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "grt_repair: released $released clock gates for repair"

# Repair slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design_helper
source [file dirname [info script]]/repair_buffers.tcl
global_route -start_incremental
detailed_placement {*}$::env(TSO_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup where it is switched on, then hold
estimate_parasitics -global_routing
if {$::env(TSO_GRT_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
foreach cell $::env(TSO_HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing_helper -hold
foreach cell $::env(TSO_HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
source [file dirname [info script]]/repair_buffers.tcl
global_route -start_incremental
detailed_placement {*}$::env(TSO_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Tie the repair's cells to the supplies and check every cell
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
tso_check_supplies "global routing"

# Report the result
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
