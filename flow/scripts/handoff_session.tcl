# Hand-off session setup

source [file dirname [info script]]/routed.tcl

# Read one corner's libraries
# The typical corner is none of the flow's, so its libraries come from the platform's list. The SRAMs have
# one typical view, which every corner reads.
proc tso_handoff_libraries {corner} {
  switch $corner {
    slow {
      set libraries $::env(SLOW_LIB_FILES)
    }
    typical {
      set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
    fast {
      set libraries $::env(FAST_LIB_FILES)
    }
    default {
      error "handoff: corner $corner is none of slow, typical and fast"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  puts "handoff: read [llength $libraries] libraries of the $corner corner"
}

# Annotate the parasitics
# A routed database must have its SPEF. Before routing the timing rests on placement estimates.
proc tso_handoff_parasitics {block odb_file spef_file} {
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
    puts "handoff: $unrouted_nets of $signal_nets signal nets have no routing, so the timing rests on placement estimates"
  }
}
