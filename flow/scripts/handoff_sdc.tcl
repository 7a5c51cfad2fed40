# Flat constraints of one mode

source [file dirname [info script]]/handoff_session.tcl

set mode $::env(TSO_HANDOFF_MODE)
set odb_file $::env(TSO_HANDOFF_ODB)
set design $::env(DESIGN_NAME)
set sdc_file $::env(TSO_HANDOFF_DIR)/${design}_$mode.sdc

# Load the design at the slow corner
tso_handoff_libraries slow
read_db $odb_file
set block [ord::get_db_block]
puts "handoff: read $odb_file"

# Annotate the parasitics
# They come before the constraints, because the port budgets take as reference the register nearest the
# mean clock arrival, which the mode file finds as it is read.
tso_handoff_parasitics $block $odb_file $::env(TSO_HANDOFF_SPEF)

# Read the mode as committed
set ::clock_tree_built 1
read_sdc $::env(TSO_CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock reference
  puts "handoff: $mode budgets of $clock count from $reference"
}
report_worst_slack -max
report_worst_slack -min

# Write it out flat
write_sdc $sdc_file
puts "handoff: wrote $sdc_file"
