# Malawi-TSO ECO layout stage
# Run in openroad through the flow's run target with TSO_ECO_START (the base's final database), TSO_ECO_PATCH
# (the cone patch), TSO_ECO_PLACED and TSO_ECO_OUT (the ECO's databases before and after detailed routing),
# TSO_ECO_REPORT, TSO_ECO_DRC, TSO_ECO_LIMIT and TSO_ECO_ROUTE_ITERATIONS.

set limit $::env(TSO_ECO_LIMIT)
set report_file $::env(TSO_ECO_REPORT)
set report [open $report_file w]

# Report one line and keep it
proc tso_say {line} {
  global report
  puts "eco: $line"
  puts $report $line
  flush $report
}

# Read the three corners
define_corners slow typical fast
foreach {corner files} [list \
    slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(TC_NLDM_DFF_LIB_FILE) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)] {
  foreach lib [lsort -unique $files] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TSO_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
tso_say "start $::env(TSO_ECO_START)"

# Read the functional constraints on the built tree
set ::env(TSO_CONSTRAINTS_DIR) $::env(TSO_ROOT)/constraints
read_sdc $::env(TSO_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Find the cutter's region and its cells
set region [$block findRegion cutter]
set group [$block findGroup cutter]
if {$region eq "NULL" || $group eq "NULL"} {
  error "eco: no cutter region in $::env(TSO_ECO_START)"
}
set box [lindex [$region getBoundaries] 0]
set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
tso_say [format "cutter region %.3f %.3f %.3f %.3f um" {*}[lmap value $region_box {expr {$value / double($dbu)}}]]

# Measure the cut loop's worst setup slack at SS
# The cut loop's registers are the cutter's, on placement parasitics before and after the change.
proc tso_cutter_slack {label} {
  estimate_parasitics -placement
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_cutter/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  tso_say [format "cut loop setup slack at SS %s: %.1f ps" $label $worst]
}
tso_cutter_slack "before"

# Keep every place of the start, to count what moves
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Start incremental global routing before the netlist changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Look up nets and instances by their names without escapes
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}
set insts {}
foreach inst [$block getInsts] {
  dict set insts [string map {\\ ""} [$inst getName]] $inst
}
set touched {}
set added {}

proc tso_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    error "eco: no net $name"
  }
  return [dict get $nets $name]
}

proc tso_eco_net {name} {
  global block nets touched
  set net [odb::dbNet_create $block $name]
  dict set nets $name $net
  dict set touched $name 1
}

proc tso_eco_cell {name master pins} {
  global block db group added touched
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $group addInst $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [tso_net $net]
    dict set touched $net 1
  }
  lappend added $inst
}

# Swap in the scan flop, and give it the clock leaf, scan enable and chain place of the cutter's CUT_CFG flop
proc tso_eco_register {name master pins} {
  global block db group added touched insts
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
  $group addInst $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [tso_net $net]
    dict set touched $net 1
  }
  set neighbour ""
  dict for {other item} $insts {
    if {[string match {u_cutter/frag_en$*} $other]} {
      set neighbour $item
    }
  }
  if {$neighbour eq ""} {
    error "eco: no CUT_CFG flop u_cutter/frag_en to take the clock leaf and chain from"
  }
  # Lift the leaf nets' marks for the connection
  # The scan-enable tree and the clock tree mark their nets not to be touched, and the database refuses a
  # new pin on a marked net (ODB-0373). The mark is set again once the flop is on the leaf.
  foreach pin {CLK SE} {
    set leaf [[$neighbour findITerm $pin] getNet]
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    [$inst findITerm $pin] connect $leaf
    $leaf setDoNotTouch $held
  }
  set chain [[$neighbour findITerm QN] getNet]
  set next ""
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  [$inst findITerm SI] connect $chain
  if {$next ne ""} {
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    dict set touched [[[$inst findITerm QN] getNet] getName] 1
  }
  dict set touched [$chain getName] 1
  tso_say "new flop $name on clock net [[[$inst findITerm CLK] getNet] getName], chained after [$neighbour getName]"
  lappend added $inst
}

proc tso_eco_reconnect {name pin net} {
  global insts touched
  set iterm [[dict get $insts $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [tso_net $net]
  dict set touched [$old getName] 1
  dict set touched $net 1
}

# Apply the cone patch
source $::env(TSO_ECO_PATCH)
tso_say "patch: [llength $added] instances added"

# Remove the gates that now drive nothing
# Only combinational cells of the cutter are swept, round after round, since each removal can free its drivers.
set removed 0
while {1} {
  set dead {}
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [lsearch -exact $added $inst] >= 0} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
tso_say "swept $removed cells that drove nothing"

# Place each new cell at the mean of the pins it connects, inside the region
lassign $region_box rx0 ry0 rx1 ry1
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[$owner isPlaced]} {
        lassign [$owner getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {[llength $xs] ? ([tcl::mathop::+ {*}$xs] / [llength $xs]) : ($rx0 + $rx1) / 2}]
  set y [expr {[llength $ys] ? ([tcl::mathop::+ {*}$ys] / [llength $ys]) : ($ry0 + $ry1) / 2}]
  set x [expr {min(max($x, $rx0), $rx1 - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, $ry0), $ry1 - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Take the filler out of the region, so that the new cells find free sites
# Each filler is put back later by its name and place wherever no new cell took the site.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set bbox [$inst getBBox]
  if {[$bbox xMin] >= $rx0 && [$bbox xMax] <= $rx1 && [$bbox yMin] >= $ry0 && [$bbox yMax] <= $ry1} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    odb::dbInst_destroy $inst
  }
}
tso_say "took [llength $fillers] filler cells out of the region"

# Legalise only the new and resized cells, with every other cell locked
proc tso_legalise {} {
  global block added
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
tso_legalise

# Repair inside the region, with every cell and net outside it untouched
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne $group && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getGroup] ne $group} {
      $net setDoNotTouch 1
      lappend kept_nets $net
      break
    }
  }
}
tso_say "kept [llength $kept_insts] cells and [llength $kept_nets] nets outside the region untouched"

# Repair setup at SS by sizing the region's cells
# The resizer stops with ODB-0373 when it buffers a net that is kept, so only sizing runs here.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp \
  -max_passes 10
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Repair hold at FF and TT with delay cells in front of the changed and new registers (the SDC's times are in ps)
# Each round puts one delay cell before every data pin that still misses, beside its register.
set hold_cell [$db findMaster HB1xp67_ASAP7_75t_R]
set hold_pins {}
foreach line [split [string trim [exec cat $::env(TSO_ECO_PATCH)]] "\n"] {
  if {[regexp {^tso_eco_reconnect \{([^\}]+)\} D} $line -> name] || [regexp {^tso_eco_register \{([^\}]+)\}} $line -> name]} {
    lappend hold_pins $name
  }
}
set hold_added 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set missing {}
  foreach name $hold_pins {
    if {[catch {get_pins "[string map {[ \\[ ] \\]} $name]/D"} pin] || ![llength $pin]} {
      tso_say "no timing pin for $name/D, left out of hold repair"
      continue
    }
    set worst ""
    foreach corner {fast typical} {
      foreach path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst ne "" && $worst < 5} {
      lappend missing $name
    }
  }
  if {![llength $missing]} {
    break
  }
  foreach name $missing {
    set register [$block findInst $name]
    set iterm [$register findITerm D]
    set source [$iterm getNet]
    incr hold_added
    set net [odb::dbNet_create $block "eco_hold_net_$hold_added"]
    set buffer [odb::dbInst_create $block $hold_cell "eco_hold_$hold_added"]
    $group addInst $buffer
    [$buffer findITerm A] connect $source
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set touched [$source getName] 1
    dict set touched [$net getName] 1
  }
  tso_say "hold round $round: [llength $missing] data pins under 5 ps, a delay cell before each"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added $inst] < 0
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $group addInst $inst
    lappend added $inst
  }
}
tso_legalise
tso_cutter_slack "after"

# Count the instances added and moved, and stop above the limit
set moved 0
set count_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    incr count_added
    continue
  }
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
tso_say "instances added $count_added, moved $moved, total [expr {$count_added + $moved}] against $limit"
if {$count_added + $moved > $limit} {
  tso_say "FAIL more than $limit instances added or moved; the layout is not written"
  close $report
  exit 1
}

# Put the filler back where no new cell stands, fill the rest and connect the supplies
set boxes {}
foreach inst $added {
  set bbox [$inst getBBox]
  lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient fx0 fy0 fx1 fy1
  set free 1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$fx0 < $bx1 && $bx0 < $fx1 && $fy0 < $by1 && $by0 < $fy1} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
tso_say "put back $restored of [llength $fillers] filler cells"

# Fill the gaps that the new cells left, and drop the new filler that lands on a filler put back
# The placer's grid predates the filler put back, so it fills those sites again.
set kept_fill {}
foreach filler $fillers {
  lassign $filler name master x y orient fx0 fy0 fx1 fy1
  if {[$block findInst $name] ne "NULL"} {
    dict lappend kept_fill $fy0 [list $fx0 $fx1]
  }
}
set before_fill {}
foreach inst [$block getInsts] {
  dict set before_fill [$inst getName] 1
}
filler_placement $::env(FILL_CELLS)
set dropped 0
set placed 0
foreach inst [$block getInsts] {
  if {[dict exists $before_fill [$inst getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  set clash 0
  if {[dict exists $kept_fill [$bbox yMin]]} {
    foreach span [dict get $kept_fill [$bbox yMin]] {
      lassign $span fx0 fx1
      if {[$bbox xMin] < $fx1 && $fx0 < [$bbox xMax]} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    odb::dbInst_destroy $inst
    incr dropped
  } else {
    incr placed
  }
}
tso_say "filled $placed gaps with new filler cells"
global_connect

# Route the changed nets again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
write_db $::env(TSO_ECO_PLACED)
tso_say "wrote $::env(TSO_ECO_PLACED) before detailed routing"

# Route in detail, freeing the nets of pins that lose their access
# On a routed block the router can stop on a pin of an untouched net whose neighbours' wires block every access
# point (DRT-1231). That net's wires are destroyed too and the router runs again, up to three times.
set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(TSO_ECO_DRC) -droute_end_iter $::env(TSO_ECO_ROUTE_ITERATIONS) \
        -verbose 1} message]} {
    break
  }
  set log [file join $::env(LOG_DIR) eco_layout.log]
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $message -> name pin] && [file exists $log]} {
    regexp {.*Pin (\S+)/(\S+) does not have access point} [exec tail -n 200 $log] -> name pin
  }
  if {$attempt >= 3 || ![info exists pin]} {
    tso_say "FAIL detailed routing stopped: $message"
    close $report
    exit 1
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  set net [[$inst findITerm $pin] getNet]
  tso_say "detailed routing stopped on $name/$pin without access; destroying the wires of [$net getName] and routing again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  unset pin
}
global_connect

write_db $::env(TSO_ECO_OUT)
tso_say "wrote $::env(TSO_ECO_OUT)"
close $report
