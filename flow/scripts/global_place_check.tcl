# Global placement checks

source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Connect the supplies of the port buffers
global_connect

# Leave the grid's cell check to detailed placement, since cells are not yet on their rows
tso_check_macros
tso_check_supplies floorplanning
tso_check_constrained
