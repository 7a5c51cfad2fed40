# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(TSO_SCAN_CHAINS)
set reg_chain [expr {$chain_count - 1}]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan_stitch: the block has no scan flop"
}

# Find the pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock net back to its port
# Clock gates are followed from GCLK to CLK, and buffers and inverters from output to input. The flow sources
# this script inside a procedure, so the nets already traced are kept in a global variable.
set ::tso_clock_ports [dict create]
proc clock_port {net} {
  upvar #0 ::tso_clock_ports clock_ports
  set trail {}
  while {![dict exists $clock_ports [$net getId]]} {
    lappend trail [$net getId]
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      dict set clock_ports [$net getId] $port
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ([$master getName])"
    }
    if {$net eq "NULL"} {
      error "scan_stitch: the clock input of [$inst getName] is open"
    }
  }
  set port [dict get $clock_ports [$net getId]]
  foreach id $trail {
    dict set clock_ports $id $port
  }
  return $port
}

# Sort the flops by clock port
set domain [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  dict set domain [$inst getName] [clock_port $clock_net]
}
set ports [lsort -unique [dict values $domain]]
if {[lsort $ports] ne {core_clk reg_clk}} {
  error "scan_stitch: flops are clocked from $ports, not from core_clk and reg_clk"
}

# List the pins that a net reaches through buffers and inverters
proc flops_fed_by {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Pair each synchroniser's first stage with its second
# The first stage is found by its register name, and the second as the only flop that it feeds, through
# inverters or buffers alone.
set second_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*)stage1(\\\[[0-9]+\\\])?\$} $name -> prefix]} {
    continue
  }
  set loads [lsearch -all -inline -not -index 1 [flops_fed_by [[$inst findITerm QN] getNet]] SI]
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D"} {
    error "scan_stitch: synchroniser stage $name feeds $loads, not one second stage"
  }
  set stage2 [lindex $loads 0 0]
  if {[string first $prefix $stage2] != 0 || [dict get $domain $stage2] ne [dict get $domain $name]} {
    error "scan_stitch: synchroniser stage $name feeds $stage2, outside its own synchroniser"
  }
  dict set second_stage $name $stage2
}
if {![dict size $second_stage]} {
  error "scan_stitch: no synchroniser found by its stage1 register"
}
set stage2_names [dict values $second_stage]

# Find the cutter's flops
# They form one unbroken stretch of a chain, so that a flop added to the cutter later joins the chain inside
# the cutter's region.
set cutter_prefix ""
foreach module_inst [$block getModInsts] {
  if {[string match tso_cutter* [[$module_inst getMaster] getName]]} {
    set cutter_prefix "[$module_inst getName]/"
  }
}
if {$cutter_prefix eq ""} {
  error "scan_stitch: no tso_cutter instance, so synthesis has not kept the cutter's hierarchy"
}

# Build the units to order
# A unit is a flop, or a synchroniser's two stages at the first stage's place.
set units [dict create reg {} cutter {} core {}]
foreach inst $flops {
  set name [$inst getName]
  if {$name in $stage2_names} {
    continue
  }
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [$block findInst [dict get $second_stage $name]]
  }
  if {[dict get $domain $name] eq "reg_clk"} {
    set group reg
  } elseif {[string first $cutter_prefix $name] == 0} {
    set group cutter
  } else {
    set group core
  }
  dict lappend units $group [list $x $y $members]
}

# Order units in horizontal strips, alternating in direction
# An even number of strips makes the chain start and end on the west side of its group, nearest the scan
# ports. The strip count balances the wire along the strips against the steps between neighbours.
proc serpentine {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set strips [expr {2 * max(1, round(sqrt([llength $units] * $height / (3.0 * $width)) / 2.0))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set strip [expr {min($strips - 1, int(($y - $y0) * $strips / double($height)))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $unit]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops {*}[lindex $entry 2 2]
  }
  return $flops
}

# Make the cutter one unit at its centre
set cutter [dict get $units cutter]
if {![llength $cutter]} {
  error "scan_stitch: no flop under $cutter_prefix"
}
set cutter_x 0
set cutter_y 0
foreach unit $cutter {
  lassign $unit x y
  incr cutter_x $x
  incr cutter_y $y
}
set cutter_x [expr {$cutter_x / [llength $cutter]}]
set cutter_y [expr {$cutter_y / [llength $cutter]}]
set core [lsort -integer -index 0 [concat [dict get $units core] [list [list $cutter_x $cutter_y [serpentine $cutter]]]]]

# Cut the core units into slices from west to east
# The cuts fall at equal shares of the flops. A cut inside the cutter moves to its nearer end, and the
# other cuts are spread again on each side of it. A synchroniser's stages stay together.
set slice_count [expr {$chain_count - 1}]
set starts {}
set total 0
foreach unit $core {
  lappend starts $total
  incr total [llength [lindex $unit 2]]
}
lappend starts $total

proc unit_across {starts position} {
  set index [lsearch -integer -sorted -bisect $starts $position]
  set start [lindex $starts $index]
  set size [expr {[lindex $starts $index+1] - $start}]
  if {$position > $start && $position < $start + $size} {
    return [list $start $size]
  }
  return {}
}
set cuts [list 0]
for {set slice 1} {$slice < $slice_count} {incr slice} {
  lappend cuts [expr {round($slice * $total / double($slice_count))}]
}
lappend cuts $total
for {set slice 1} {$slice < $slice_count} {incr slice} {
  lassign [unit_across $starts [lindex $cuts $slice]] start size
  if {$size eq "" || $size <= 2} {
    continue
  }
  set cut [lindex $cuts $slice]
  set fixed [expr {$cut - $start < $start + $size - $cut ? $start : $start + $size}]
  for {set before 1} {$before < $slice} {incr before} {
    lset cuts $before [expr {round($before * $fixed / double($slice))}]
  }
  lset cuts $slice $fixed
  for {set after [expr {$slice + 1}]} {$after < $slice_count} {incr after} {
    lset cuts $after [expr {round($fixed + ($after - $slice) * ($total - $fixed) / double($slice_count - $slice))}]
  }
}
for {set slice 1} {$slice < $slice_count} {incr slice} {
  lassign [unit_across $starts [lindex $cuts $slice]] start size
  if {$size eq ""} {
    continue
  }
  if {$size > 2} {
    error "scan_stitch: a chain cut falls inside the cutter's $size flops, more than a chain holds"
  }
  lset cuts $slice $start
}
set chains {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set first [lsearch -integer -sorted -exact $starts [lindex $cuts $slice]]
  set next [lsearch -integer -sorted -exact $starts [lindex $cuts $slice+1]]
  lappend chains [serpentine [lrange $core $first $next-1]]
}
lappend chains [serpentine [dict get $units reg]]

# Open every scan input
foreach inst $flops {
  [$inst findITerm SI] disconnect
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so each flop passes on the inverse of what it holds.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
}

# Remove the tie cells left without a load
# They held scan_out at 0 before stitching, and in older databases tied the scan inputs low.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set loads 0
  set tie_net ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set tie_net $net
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    if {$tie_net ne ""} {
      odb::dbNet_destroy $tie_net
    }
    incr removed
  }
}
puts "Scan stitch: removed $removed tie cells without a load"

# Trace every chain from its scan input
# The chains are read back from the netlist, so a flop left out, a second load on a scan net or a chain
# across clocks is found whatever went wrong above.
# Give the centre of a port's pin
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set faults {}
set visited [dict create]
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set order {}
  set place [centre [$scan_in getBBox]]
  set wire 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      lappend faults "chain $chain: net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    if {![llength $next]} {
      set outputs [lmap bterm [$net getBTerms] {$bterm getName}]
      if {$outputs ne [list "scan_out\[$chain\]"]} {
        lappend faults "chain $chain: ends on net [$net getName], which drives ports {$outputs}"
      } else {
        lassign $place x y
        lassign [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]] next_x next_y
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
      }
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend faults "chain $chain: [$inst getName] is reached twice"
      break
    }
    dict set visited [$inst getName] $chain
    lappend order $inst
    lassign $place x y
    set place [$inst getLocation]
    lassign $place next_x next_y
    incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set net [[$inst findITerm QN] getNet]
  }
  lappend traced [list $order $wire]
}

# Check the chains against the rules
foreach inst $flops {
  if {![dict exists $visited [$inst getName]]} {
    lappend faults "[$inst getName] is on no chain"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clocks [lsort -unique [lmap inst [lindex $traced $chain 0] {dict get $domain [$inst getName]}]]
  set expected [expr {$chain == $reg_chain ? "reg_clk" : "core_clk"}]
  if {$clocks ne $expected} {
    lappend faults "chain $chain holds flops of {$clocks}, not of $expected alone"
  }
}
set cutter_places [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index 0
  foreach inst [lindex $traced $chain 0] {
    if {[string first $cutter_prefix [$inst getName]] == 0} {
      dict lappend cutter_places $chain $index
    }
    incr index
  }
}
dict for {chain places} $cutter_places {
  if {[dict size $cutter_places] > 1 || [lindex $places end] - [lindex $places 0] + 1 != [llength $places]} {
    lappend faults "chain $chain holds [llength $places] of the cutter's flops, which are not one stretch"
  }
}
dict for {stage1 stage2} $second_stage {
  set net [[[$block findInst $stage1] findITerm QN] getNet]
  set loads [flops_fed_by $net]
  if {[lsort $loads] ne [lsort [list [list $stage2 D] [list $stage2 SI]]] || [llength [$net getBTerms]]} {
    lappend faults "synchroniser stage $stage1 feeds {$loads}, not its own second stage alone"
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "Error: scan_stitch: $fault"
  }
  error "scan_stitch: [llength $faults] faults in the stitched chains"
}

# Report the chains and write the chain list
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set channel [open $chain_file w]
puts $channel "# chain, clock, length and inversion parity, then the flops from scan_in to scan_out"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $traced $chain] order wire
  set length [llength $order]
  set first [lindex $order 0]
  set clock [dict get $domain [$first getName]]
  set parity [expr {$length % 2}]
  lappend lengths $length
  puts [format "Scan stitch: chain %2d %-8s %5d flops, parity %d, %7.1f um from scan_in to scan_out, from %s" \
    $chain $clock $length $parity [expr {$wire / double($dbu)}] [$first getName]]
  puts $channel "chain $chain clock $clock length $length parity $parity"
  foreach inst $order {
    puts $channel "  [$inst getName]"
  }
}
close $channel
puts "Scan stitch: $chain_count chains, [dict size $visited] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [dict size $second_stage] synchronisers kept in order"
puts "Scan stitch: chain list in $chain_file"
