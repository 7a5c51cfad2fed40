# Global placement checks

source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Release the staging region
# It spreads the staging logic over the centre in global placement. The repair's buffers and the
# legaliser may then use its room, rather than the nearest space outside it.
set staging [[ord::get_db_block] findRegion staging]
if {$staging ne "NULL"} {
  foreach group [$staging getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $staging
  puts "Staging region released"
}

# Bring the cells that the fences pushed away back between their connections
source [file dirname [info script]]/outlier_cells.tcl

# Build the scan-enable tree
source [file dirname [info script]]/scan_enable_tree.tcl

# Connect the supplies of the port buffers
global_connect

# Leave the grid's cell check to detailed placement, since cells are not yet on their rows
tso_check_macros
tso_check_supplies floorplanning
tso_check_constrained
