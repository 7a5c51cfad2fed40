# Scan netlist for simulation

read_db $::env(TSO_SCAN_ODB)
set block [ord::get_db_block]
puts "Scan netlist: read $::env(TSO_SCAN_ODB)"

# Follow a chain through repair buffers
proc scan_load {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "write_netlist: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain_flops {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set flop [scan_load $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Spoil one chain for a bad-input case
# swap: the 10th and 20th flops of chain 3 trade scan inputs, which closes a loop of ten flops off the chain.
# cut: the 40th flop of chain 15 loses its scan input.
set case [expr {[info exists ::env(TSO_SCAN_CASE)] ? $::env(TSO_SCAN_CASE) : ""}]
switch $case {
  "" {
  }
  swap {
    set flops [chain_flops 3]
    set first [lindex $flops 9]
    set second [lindex $flops 19]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    puts "Scan netlist: case swap, [$first getName] and [$second getName] trade scan inputs"
  }
  cut {
    set flop [lindex [chain_flops 15] 39]
    [$flop findITerm SI] disconnect
    puts "Scan netlist: case cut, scan input of [$flop getName] left open"
  }
  default {
    error "write_netlist: unknown case $case"
  }
}

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TSO_SCAN_NETLIST)
puts "Scan netlist: wrote $::env(TSO_SCAN_NETLIST)"
