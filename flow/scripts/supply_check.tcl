# Supply check

source [file dirname [info script]]/checks.tcl

tso_check_supplies floorplanning
