# Global placement checks

source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Release the staging and requester regions
# They spread the staging logic over the centre and hold the read requester under its pins in global
# placement. The repair's buffers and the legaliser may then use their room, rather than the nearest space
# outside them.
foreach name {staging requester} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region ne "NULL"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "Region $name released"
  }
}

# Build the scan-enable tree
source [file dirname [info script]]/scan_enable_tree.tcl

# Connect the supplies of the port buffers
global_connect

# Leave the grid's cell check to detailed placement, since cells are not yet on their rows
tso_check_macros
tso_check_supplies floorplanning
tso_check_constrained
