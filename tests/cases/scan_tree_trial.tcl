# Scan-enable tree trial

# Load the placed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSO_SCAN_TREE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set case [expr {[info exists ::env(TSO_CASE)] ? $::env(TSO_CASE) : ""}]

# Report slew and arrival at every scan-enable pin
proc trial_report {label} {
  estimate_parasitics -placement
  set worst_slew 0.0
  set worst_arrival 0.0
  set over 0
  set pins [get_pins */SE]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_arrival [expr {max($worst_arrival, $arrival)}]
    if {$slew > 320.0} {
      incr over
    }
  }
  puts [format "scan_tree_trial: %s: %d SE pins, worst slew %.1f ps, %d over 320 ps, worst arrival %.1f ps" \
    $label [llength $pins] $worst_slew $over $worst_arrival]
  report_checks -from [get_ports scan_en] -scenes slow -format end -group_path_count 3
}

# Spoil the netlist for a bad case
switch $case {
  "" {
    trial_report "database as read"
  }
  slew-limit {
    # Hold the tree to a limit that no leaf of 40 pins can meet
    set ::env(TSO_SCAN_TREE_SLEW_LIMIT) 50
    puts "Case slew-limit: scan-enable slew limited to 50 ps"
  }
  moved-leaf -
  released-leaf {
    puts "Case $case: a leaf buffer moves after the tree is built"
  }
  no-sinks {
    # Move every load of the port's net to a net of its own
    set net [[$block findBTerm scan_en] getNet]
    set cut [odb::dbNet_create $block scan_en_cut]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $cut
    }
    puts "Case no-sinks: scan_en drives nothing"
  }
  open-sink {
    # Leave one flop's enable open
    foreach inst [$block getInsts] {
      if {[$inst findITerm SI] ne "NULL"} {
        [$inst findITerm SE] disconnect
        puts "Case open-sink: [$inst getName]/SE left open"
        break
      }
    }
  }
  stray-load {
    # Hang a logic input on the scan-enable net
    set net [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
      if {[string match NAND2x* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm A]
        $iterm disconnect
        $iterm connect $net
        puts "Case stray-load: [$inst getName]/A moved to scan_en"
        break
      }
    }
  }
  default {
    error "scan_tree_trial: no case $case"
  }
}

# Build the tree
set start [clock seconds]
source $::env(TSO_ROOT)/flow/scripts/scan_enable_tree.tcl
puts "scan_tree_trial: tree built in [expr {[clock seconds] - $start}] s"
trial_report "designed tree, before legalisation"

# Move a leaf buffer far from its sinks
# Its net then misses the slew limit, which design repair mends unless the tree is kept from it.
if {$case in {moved-leaf released-leaf}} {
  set leaf [$block findInst scan_enable_leaf_0]
  lassign [$leaf getLocation] x y
  $leaf setLocation [expr {$x + 150 * [$block getDbUnitsPerMicron]}] $y
  if {$case eq "released-leaf"} {
    foreach inst [$block getInsts] {
      if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 0
        [[$inst findITerm Y] getNet] setDoNotTouch 0
      }
    }
    [[$block findBTerm scan_en] getNet] setDoNotTouch 0
    puts "Case $case: [$leaf getName] moved 150 um east, every mark of the tree cleared"
  } else {
    puts "Case $case: [$leaf getName] moved 150 um east, the tree kept"
  }
  trial_report "designed tree, one leaf moved"
}

# Repair the design as the flow's next stages do
# The tree must come through design and setup repair with no buffer added, removed or resized.
# List the tree's buffers with their cells
proc trial_tree {} {
  set tree {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      lappend tree "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  return [lsort $tree]
}
set before [trial_tree]
set sink_count [llength [lindex [scan_tree_walk [[$block findBTerm scan_en] getNet]] 1]]
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper -setup
lassign [scan_tree_walk [[$block findBTerm scan_en] getNet]] buffers loads
if {[trial_tree] ne $before || [llength $buffers] != [llength $before] || [llength $loads] != $sink_count} {
  error "scan_tree_trial: repair changed the tree ([llength $buffers] buffers, [llength $loads] loads)"
}
puts "scan_tree_trial: design and setup repair left the tree's [llength $before] buffers as built"

# Legalise and measure again
set places [dict create]
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    dict set places [$inst getName] [$inst getLocation]
  }
}
detailed_placement {*}$::env(TSO_DETAIL_PLACEMENT_ARGS)
check_placement
set moved 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {name place} $places {
  lassign $place x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set moved [expr {max($moved, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
}
puts [format "scan_tree_trial: %d tree buffers legal, moved at most %.1f um" [dict size $places] $moved]
trial_report "designed tree, after legalisation"
if {[info exists ::env(TSO_SCAN_TREE_OUT)]} {
  write_db $::env(TSO_SCAN_TREE_OUT)
}
