# Netlist, abstract and parasitics

source [file dirname [info script]]/routed.tcl

set odb_file $::env(TSO_HANDOFF_ODB)
set out_dir $::env(TSO_HANDOFF_DIR)
set design $::env(DESIGN_NAME)

read_db $odb_file
set block [ord::get_db_block]
puts "handoff: read $odb_file"

# Find the cells without function
# Taps, fill and decaps have no signal pins. They stay out of the netlist for timing and simulation, and in
# the one with supply pins, which is the netlist for LVS.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}

# Write the netlists
write_verilog -remove_cells $physical_masters $out_dir/$design.v
puts "handoff: wrote $out_dir/$design.v"
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
puts "handoff: wrote $out_dir/${design}_pg.v"

# Write the abstract
# The tool blocks every layer that holds a shape across the whole block, the implants and the supply pin
# layer too. Only the routing layers below the supply pins keep their blockage, so that the chip's straps
# can run through the block on the layer of its supply pins.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.raw.lef
set pin_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$pin_level == 0} {
  error "handoff: $odb_file has no supply pins"
}
set blocked_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level > 0 && $level < $pin_level} {
    lappend blocked_layers [$layer getName]
  }
}

# Copy the abstract without the other blockages
# The tool writes no symmetry, which some placers read as leaving only R0. The chip places its second copy
# mirrored (MY), so both mirrors are declared.
set raw [open $out_dir/$design.raw.lef]
set lef [open $out_dir/$design.lef w]
set in_obstruction 0
set keep 1
while {[gets $raw line] >= 0} {
  if {[regexp {^\s*CLASS\s+BLOCK\s*;} $line]} {
    puts $lef $line
    set line "  SYMMETRY X Y ;"
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set keep [expr {$layer_name in $blocked_layers}]
  }
  if {$keep} {
    puts $lef $line
  }
}
close $raw
close $lef
file delete $out_dir/$design.raw.lef
puts "handoff: wrote $out_dir/$design.lef, blocked on [join $blocked_layers { }]"

# Check that every signal net is routed
lassign [tso_unrouted_nets $block] unrouted_nets signal_nets
if {$unrouted_nets > 0} {
  error "handoff: no SPEF written, because $unrouted_nets of $signal_nets signal nets in $odb_file have no routing"
}

# Extract the parasitics
# The platform's rules hold a single process corner, which serves both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$design.spef
puts "handoff: wrote $out_dir/$design.spef"
