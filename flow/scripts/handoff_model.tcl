# Timing model at one corner

source [file dirname [info script]]/routed.tcl

set corner $::env(TSO_HANDOFF_CORNER)
set odb_file $::env(TSO_HANDOFF_ODB)
set spef_file $::env(TSO_HANDOFF_SPEF)
set design $::env(DESIGN_NAME)
set model_file $::env(TSO_HANDOFF_DIR)/${design}_$corner.lib

# Read the corner's libraries
# Only this corner's libraries are read, because with several corners loaded the fast model takes the slow
# clock-to-output delays.
set corner_libs [string toupper $corner]_LIB_FILES
if {$corner ni $::env(CORNERS) || ![info exists ::env($corner_libs)]} {
  error "handoff: corner $corner is not one of the flow's corners ($::env(CORNERS))"
}
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
puts "handoff: read [llength $::env($corner_libs)] libraries of the $corner corner"

read_db $odb_file
set block [ord::get_db_block]
puts "handoff: read $odb_file"

# Read the constraints
# This copy of the database's SDC has no set_driving_cell or set_load. The model would otherwise count the
# clock port's driver into every arc.
read_sdc $::env(TSO_HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Annotate the parasitics
# A routed database must have its SPEF. Before routing the model rests on placement estimates.
lassign [tso_unrouted_nets $block] unrouted_nets signal_nets
if {$unrouted_nets == 0} {
  if {![file exists $spef_file]} {
    error "handoff: $odb_file is routed, but its SPEF $spef_file is missing"
  }
  read_spef $spef_file
  puts "handoff: read $spef_file"
  report_parasitic_annotation
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "handoff: $unrouted_nets of $signal_nets signal nets have no routing, so the model rests on placement estimates"
}
report_worst_slack -max
report_worst_slack -min

# Write the model
# Source latency belongs to the chip's clock tree, so none is counted into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file
puts "handoff: wrote $model_file"
