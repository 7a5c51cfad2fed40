# Final report resistance

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the grid analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Tie every cell to the supplies
# global_connect leaves cells that are marked not to be touched, such as the clock tree's, so they are
# released for it. Cells that a repair or an ECO adds after the tree stage are then tied as well.
source [file dirname [info script]]/checks.tcl
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
tso_check_supplies "final"
