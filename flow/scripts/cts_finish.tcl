# Clock tree completion and repair

source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]

# Hang each SRAM clock pin on the nearest leaf
# A leaf is a net of the ungated register tree, reached from the clock port through buffers alone, whose
# loads include register clock pins. The pin joins the leaf whose driver lies nearest to it, so its
# arrival matches the registers around it. Nets behind a clock gate are never used, because the SRAM
# would then miss every edge that the gate holds back.
proc tso_leaf_nets {block port_name} {
  set leaves {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^SDF} $master] && [[$load getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves [list [$net getFirstOutput] $net]
    }
  }
  return $leaves
}

set leaves [tso_leaf_nets $block core_clk]
if {![llength $leaves]} {
  error "cts_finish: found no clock leaf nets"
}
foreach entry $::tso_sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf driver net
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }

  # Take the template SRAM's clock from higher in the tree
  # Its inputs need about 50 ps of hold. Clocked a few buffers ahead of the registers that launch into
  # it, it meets that without hold buffers in its pin channel, and its read path gains the same time.
  if {[string match u_tmpl_ram* $inst_name]} {
    for {set level 0} {$level < $::env(TSO_TEMPLATE_CLOCK_LEVELS)} {incr level} {
      set input [[[$best getFirstOutput] getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set best [$input getNet]
    }
    puts "cts_finish: $inst_name clk taken $level buffers ahead of its leaf"
  }
  $pin connect $best
  puts "cts_finish: $inst_name clk on [$best getName], driver [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Balance the taps of the trunk
set ::clock_tree_built 1
if {[info exists ::env(TSO_CLOCK_TRUNK)] && $::env(TSO_CLOCK_TRUNK)} {
  read_sdc $::env(TSO_FLOW_SDC)
  set_propagated_clock [all_clocks]
  source [file dirname [info script]]/clock_balance.tcl
}

# Order each scan chain by clock leaf
source [file dirname [info script]]/scan_reorder.tcl

# Tie the tree's cells to the supplies
# The trunk, the taps, the pad buffers and the tree builder's buffers are added after the grid's
# global_connect. It must run before the tree is marked as not to be touched, because global_connect
# leaves such cells alone.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Time the built tree
# Port budgets count from the mean arrival, so the constraints are read again now that the tree exists.
read_sdc $::env(TSO_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Keep timing repair off the balanced tree
# Setup repair would otherwise move the trunk's buffers to faster cells and split its long wires, which
# shifts the taps apart after balancing. The flag stays in the database for the repair after routing.
unset_dont_use $::tso_fast_buffers
set_dont_use $::env(DONT_USE_CELLS)
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      [$pin getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts_finish: $kept clock tree cells kept from repair"

# Repair setup and hold at both corners
# Setup repair can be left out while the worst paths miss by more than sizing can recover, since it then
# runs for hours on paths that need RTL changes. Hold repair always runs.
if {$::env(TSO_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
# Let hold repair use the delay cells, which give two to three times a buffer's delay for their area
foreach cell $::env(TSO_HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing_helper -hold
foreach cell $::env(TSO_HOLD_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}

# Keep the repair cells in the regions of their loads
source [file dirname [info script]]/repair_buffers.tcl
detailed_placement {*}$::env(TSO_DETAIL_PLACEMENT_ARGS)
check_placement -verbose

# Tie the repair's cells to the supplies and check every cell
global_connect
tso_check_supplies "clock tree"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
