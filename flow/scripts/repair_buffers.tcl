# Repair cells into their regions

source [file dirname [info script]]/channel_buffers.tcl
source [file dirname [info script]]/region_buffers.tcl
