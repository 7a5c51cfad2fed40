# Placement checks

source [file dirname [info script]]/checks.tcl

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
