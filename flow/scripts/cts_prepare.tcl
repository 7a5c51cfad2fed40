# Clock tree preparation

source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]

# Release the context regions
# They hold the context cells in place during placement. The clock buffers belong to no region and must
# sit next to the flops that they drive. The cutter's region, which the ECO keeps, stays on, and so do
# the template SRAM's pin channel, which the repair's buffers must keep out of, and the descriptor
# entries' region, whose gated trees must stay compact.
foreach region [$block getRegions] {
  if {[$region getName] ni {cutter template_channel descriptor}} {
    puts "cts_prepare: releasing region [$region getName]"
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Keep the tree's buffers RVT
# The tree builder's repair of long clock wires picks from every buffer that may be used.
set ::tso_fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set_dont_use $::tso_fast_buffers

# Estimate clock wires on M5
# The platform's clock wire estimate assumes a far higher resistance than the M5 and M6 that the tree uses.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers that
# share their paths. They are hung on the nearest leaf of the register tree after the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_prepare: macro [$inst getName] has no connected clk pin"
  }
  lappend sram_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
set ::tso_sram_clock_pins $sram_pins
puts "cts_prepare: took [llength $sram_pins] SRAM clock pins off their nets"
if {[llength $sram_pins] != 10} {
  error "cts_prepare: expected 10 SRAM clock pins, found [llength $sram_pins]"
}

# Build the trunk and its taps
if {[info exists ::env(TSO_CLOCK_TRUNK)] && $::env(TSO_CLOCK_TRUNK)} {
  source [file dirname [info script]]/clock_trunk.tcl
}
