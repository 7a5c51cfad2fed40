# Placement checks

source [file dirname [info script]]/checks.tcl

# Repair setup on placement parasitics
# Global placement leaves single-drive gates on long wires, and the resizer after it repairs only slew and
# capacitance. Sizing them here brings the placed paths to what the RTL allows. The stage has not set the
# cells not to use, without which sizing would also move flops off RVT.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
source [file dirname [info script]]/repair_buffers.tcl
detailed_placement {*}$::env(TSO_DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Release the pin edge bands
# Their decap cells only kept placement away. The hold buffers of clock tree repair go there later.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match pin_edge_reserve_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr released
  }
}
puts "Pin edge reservation: $released cells released"

# Connect the supplies of cells added by placement and repair
global_connect

tso_check_macros
tso_check_supplies
tso_check_constrained
