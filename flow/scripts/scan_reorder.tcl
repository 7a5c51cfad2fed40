# Scan chain order along the clock tree

set block [ord::get_db_block]

# Read the chains of the placement
set chains {}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
    lappend chains [list $chain $clock $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_reorder: chain flop $name is not in the database"
    }
    set entry [lindex $chains end]
    lset chains end 3 [concat [lindex $entry 3] [list $inst]]
  }
}
close $channel
if {[llength $chains] != $::env(TSO_SCAN_CHAINS)} {
  error "scan_reorder: read [llength $chains] chains, not $::env(TSO_SCAN_CHAINS)"
}

# Find the cutter's stretch
set cutter_prefix ""
foreach module_inst [$block getModInsts] {
  if {[string match tso_cutter* [[$module_inst getMaster] getName]]} {
    set cutter_prefix "[$module_inst getName]/"
  }
}

# Group each chain's units by clock leaf
# A unit is a flop, a synchroniser's two stages, or the cutter's whole stretch. Each group of units on one
# leaf net takes the mean place of its units in the placement's order, so the chain still runs along the
# placement's path, and consecutive flops then share their leaf. Shift paths between registers on one leaf
# see almost no skew, where neighbours on different branches needed hold buffers.
proc tso_leaf_order {flops cutter_prefix} {
  set units {}
  set cutter {}
  set cutter_index -1
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set name [$inst getName]
    if {$cutter_prefix ne "" && [string first $cutter_prefix $name] == 0} {
      if {$cutter_index < 0} {
        set cutter_index $index
      }
      lappend cutter $inst
      continue
    }
    if {[regexp {stage1(\\\[[0-9]+\\\])?\$} $name]} {
      lappend units [list $index [list $inst [lindex $flops [incr index]]]]
      continue
    }
    lappend units [list $index [list $inst]]
  }
  set groups [dict create]
  foreach unit $units {
    lassign $unit index members
    set leaf [[[lindex $members 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $unit
  }
  set keyed {}
  dict for {leaf group} $groups {
    set sum 0
    foreach unit $group {
      incr sum [lindex $unit 0]
    }
    lappend keyed [list [expr {$sum / double([llength $group])}] $group]
  }
  if {[llength $cutter]} {
    lappend keyed [list $cutter_index [list [list $cutter_index [tso_leaf_order $cutter ""]]]]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach unit [lindex $entry 1] {
      lappend order {*}[lindex $unit 1]
    }
  }
  return $order
}

# Find where a chain's first flop takes its scan input and what its last flop drives towards scan_out
# The pin that moves to the new last flop is the one nearest scan_out whose net carries nothing else. A
# repair buffer on the old last flop's output can also drive functional loads, and moving its input
# once tied those loads to another flop (19 registers of the writer's checksum tree differed after the
# tree in trial P3).
proc tso_chain_ends {block chain flops} {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set target [$block findBTerm "scan_out\[$chain\]"]
  set net [$target getNet]
  set tail $target
  set dedicated 1
  while {$net ne $tail_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan_reorder: scan_out\[$chain\] is not reached from [[lindex $flops end] getName] through buffers"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 1} {
      set dedicated 0
    }
    set input [[$driver getInst] findITerm A]
    if {$dedicated} {
      set tail $input
    }
    set net [$input getNet]
  }
  return [list $head $tail]
}

# Remove buffers left without a load
proc tso_remove_idle_buffers {block nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Stitch each chain again in the new order
set lines {}
set removed 0
foreach entry $chains {
  lassign $entry chain clock length flops
  set order [tso_leaf_order $flops $cutter_prefix]
  if {[llength $order] != $length || [llength [lsort -unique $order]] != $length} {
    error "scan_reorder: chain $chain has [llength $order] flops in the new order, not $length"
  }
  lassign [tso_chain_ends $block $chain $flops] head tail
  set old_nets {}
  foreach inst $flops {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  $tail disconnect
  $tail connect $net
  incr removed [tso_remove_idle_buffers $block [lsort -unique $old_nets]]

  # Count the neighbours that share a leaf
  set shared 0
  for {set index 1} {$index < $length} {incr index} {
    set before [[[lindex $order $index-1] findITerm CLK] getNet]
    set after [[[lindex $order $index] findITerm CLK] getNet]
    incr shared [expr {$before eq $after}]
  }
  puts [format "scan_reorder: chain %2d %-8s %4d flops, %4d of %4d links within one clock leaf" \
    $chain $clock $length $shared [expr {$length - 1}]]
  lappend lines "chain $chain clock $clock length $length parity [expr {$length % 2}]"
  foreach inst $order {
    lappend lines "  [$inst getName]"
  }
}
puts "scan_reorder: removed $removed buffers left without a load"

# Trace each chain from its scan input to check the new order
# The scan input reaches the first flop through its port buffers, and each flop feeds the next directly.
set index 0
foreach entry $chains {
  lassign $entry chain clock length flops
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set scan_loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_loads [$iterm getInst]
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $scan_loads] || [llength $buffers] != 1} {
      break
    }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
  }
  for {set seen 0} {$seen < $length} {incr seen} {
    set scan_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_loads [$iterm getInst]
      }
    }
    incr index
    if {[llength $scan_loads] != 1 || "  [[lindex $scan_loads 0] getName]" ne [lindex $lines $index]} {
      error "scan_reorder: chain $chain reaches {[lmap inst $scan_loads {$inst getName}]} after $seen flops, where the new order has [string trim [lindex $lines $index]]"
    }
    set net [[[lindex $scan_loads 0] findITerm QN] getNet]
  }
  incr index
  tso_chain_ends $block $chain [list [lindex $scan_loads 0] [lindex $scan_loads 0]]
}

# Write the chain list of the clock tree stage
set channel [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $channel "# chain, clock, length and inversion parity, then the flops from scan_in to scan_out"
puts $channel [join $lines \n]
close $channel
puts "scan_reorder: chain list in $::env(RESULTS_DIR)/scan_chains_cts.txt"
