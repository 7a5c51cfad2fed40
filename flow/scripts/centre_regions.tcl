# Placement regions

source [file dirname [info script]]/cutter_region.tcl
source [file dirname [info script]]/template_channel.tcl
source [file dirname [info script]]/descriptor_region.tcl
source [file dirname [info script]]/staging_region.tcl
source [file dirname [info script]]/context_region.tcl
