# Scan-enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the tree's sizes, in um and sinks
# A leaf drives at most 40 SE pins (1.02 fF each at SS) within 24 um, so about 41 fF of pins and 20 fF of
# wire. A BUFx12f gives about 85 ps of slew into that at SS, a quarter of sign-off's 320 ps. Every level
# above drives at most 8 buffers within a span limit that starts at 60 um and doubles a level. The trunk's
# repeaters stand 90 um apart or less.
set leaf_fanout 40
set leaf_span 24.0
set upper_fanout 8
set trunk_step 90.0
set leaf_cell BUFx12f_ASAP7_75t_R
set upper_cell BUFx16f_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set slew_limit [expr {[info exists ::env(TSO_SCAN_TREE_SLEW_LIMIT)] ? $::env(TSO_SCAN_TREE_SLEW_LIMIT) : 320.0}]

# Follow a net through buffers to its loads
# Returns the buffers and the load pins, and fails on a load that is neither a buffer nor an enable pin.
proc scan_tree_walk {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne "scan_en"} {
        error "scan_enable_tree: net [$net getName] also drives port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        lappend loads $iterm
      } else {
        error "scan_enable_tree: [$inst getName]/[[$iterm getMTerm] getName] ($master) is on the scan-enable net"
      }
    }
  }
  return [list $buffers $loads]
}

# Split points into groups by location
# Each point is {x y item}. A group is cut along its longer side at a count that leaves every part at or
# under the fanout, and again while it spans more than the limit. Cuts fall at counts, not midpoints, so
# that groups come out nearly equal in size.
proc scan_tree_split {points fanout span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  set parts [expr {($count + $fanout - 1) / $fanout}]
  if {$parts == 1 && max($width, $height) <= $span} {
    return [list $points]
  }
  set parts [expr {max($parts, 2)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set cut [expr {round($count * ($parts / 2) / double($parts))}]
  return [concat [scan_tree_split [lrange $sorted 0 $cut-1] $fanout $span] \
    [scan_tree_split [lrange $sorted $cut end] $fanout $span]]
}

# Move a point out of macros and fences
# The nearest edge outside the box is taken, preferring one that lies in no other box.
proc scan_tree_clear {x y boxes core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  for {set step 0} {$step < 8} {incr step} {
    set inside ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set options {}
    foreach {next_x next_y} [list [expr {$x0 - 1.0}] $y [expr {$x1 + 1.0}] $y $x [expr {$y0 - 1.0}] $x [expr {$y1 + 1.0}]] {
      if {$next_x < $core_x0 || $next_x > $core_x1 || $next_y < $core_y0 || $next_y > $core_y1} {
        continue
      }
      set free 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$next_x > $bx0 && $next_x < $bx1 && $next_y > $by0 && $next_y < $by1} {
          set free 0
        }
      }
      lappend options [list [expr {!$free}] [expr {abs($next_x - $x) + abs($next_y - $y)}] $next_x $next_y]
    }
    lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $options]] 0] -> -> x y
  }
  error "scan_enable_tree: no free place found near ($x, $y)"
}

# Add a buffer at a point, driving a new net
proc scan_tree_buffer {block master name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_y"]
  [$inst findITerm Y] connect $net
  return $inst
}

# Find the port and the sinks
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_enable_tree: port scan_en is missing or drives no net"
}
set port_net [$port getNet]
lassign [scan_tree_walk $port_net] old_buffers sinks
set expected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isSequential] && [$inst findITerm SI] ne "NULL") || [string match ICG* [$master getName]]} {
    incr expected
  }
}
if {![llength $sinks]} {
  error "scan_enable_tree: no scan-enable pin is reached from scan_en"
}
if {[llength $sinks] != $expected} {
  error "scan_enable_tree: [llength $sinks] scan-enable pins reached from scan_en, but the block has $expected scan flops and clock gates"
}
puts "scan_enable_tree: [llength $sinks] sinks, [llength $old_buffers] buffers removed"

# Remove the old buffers
# A tree built before is released first, since the database refuses to change a net that is kept.
$port_net setDoNotTouch 0
foreach inst $old_buffers {
  $inst setDoNotTouch 0
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    $output setDoNotTouch 0
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

# Collect the places to avoid
set core_box [$block getCoreArea]
set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
  [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
set halo [expr {[info exists ::env(TSO_MACRO_HALO)] ? $::env(TSO_MACRO_HALO) : 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
set blocked $macros
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Group the sinks into leaves
# Global placement leaves some cells over the SRAMs, which legalisation then moves to the nearest free
# rows. Each such sink is grouped where it will land, so that no leaf spans an SRAM.
set points {}
set moved 0
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [scan_tree_clear $x $y $macros $core] next_x next_y
  if {$next_x != $x || $next_y != $y} {
    incr moved
  }
  lappend points [list $next_x $next_y $iterm]
}
puts "scan_enable_tree: $moved sinks over an SRAM or its halo, grouped at the nearest free place"
set groups [scan_tree_split $points $leaf_fanout $leaf_span]

# Build each level at the centroids of its groups
# A group's buffer drives the pins of its members, and the buffers of one level are grouped again for the
# next, until one buffer is left.
set level 0
set span $leaf_span
set cell $leaf_cell
set counts {}
while 1 {
  set master [[ord::get_db] findMaster $cell]
  set drivers {}
  set index 0
  set sizes {}
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach point $group {
      set x [expr {$x + [lindex $point 0] / [llength $group]}]
      set y [expr {$y + [lindex $point 1] / [llength $group]}]
    }
    lassign [scan_tree_clear $x $y $blocked $core] x y
    set name [expr {$level ? "scan_enable_level${level}_$index" : "scan_enable_leaf_$index"}]
    set inst [scan_tree_buffer $block $master $name $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend drivers [list $x $y [$inst findITerm A]]
    lappend sizes [llength $group]
    incr index
  }
  lappend counts [llength $drivers]
  puts [format "scan_enable_tree: level %d, %d %s, fanout %d to %d, span limit %.0f um" $level \
    [llength $drivers] $cell [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $span]
  if {[llength $drivers] == 1} {
    break
  }
  incr level
  set span [expr {$span * ($level == 1 ? 2.5 : 2.0)}]
  set cell $upper_cell
  set groups [scan_tree_split $drivers $upper_fanout $span]
}
lassign [lindex $drivers 0] root_x root_y root_pin

# Run the trunk from the port to the root
# It runs straight along the strip over the SRAM columns, with repeaters at equal steps beside its path,
# the first beside the port.
set port_box [$port getBBox]
set port_x [expr {max([$port_box xMin] / double($dbu), [lindex $core 0] + 1.0)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set corners [list $port_x $port_y $root_x $port_y $root_x $root_y]
set length 0.0
foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set load_pin $root_pin
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set distance [expr {$step * $length / $steps}]
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg > 0 ? $distance / $leg : 0}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      break
    }
    set distance [expr {$distance - $leg}]
  }
  lassign [scan_tree_clear $x $y $blocked $core] x y
  set inst [scan_tree_buffer $block $trunk_master "scan_enable_trunk_$step" $x $y]
  $load_pin connect [[$inst findITerm Y] getNet]
  set load_pin [$inst findITerm A]
}
$load_pin connect $port_net
puts [format "scan_enable_tree: trunk of %d %s over %.0f um from the port to the root at (%.1f, %.1f)" \
  $steps $trunk_cell $length $root_x $root_y]

# Trace every sink back to the port
# Each must reach scan_en through the same number of buffers, all of them this script's own.
set depths [dict create]
lassign [scan_tree_walk $port_net] buffers loads
foreach inst $buffers {
  if {![string match scan_enable_* [$inst getName]]} {
    error "scan_enable_tree: [$inst getName] on the tree is not one of the tree's buffers"
  }
}
foreach iterm $loads {
  set depth 0
  set net [$iterm getNet]
  while {$net ne $port_net} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  dict incr depths $depth
}
if {[llength $loads] != [llength $sinks]} {
  error "scan_enable_tree: [llength $loads] of [llength $sinks] sinks are on the new tree"
}
if {[dict size $depths] != 1} {
  error "scan_enable_tree: sinks lie at unequal depths {$depths}"
}
puts "scan_enable_tree: [llength $buffers] buffers, every sink [dict keys $depths] buffers from the port, levels {$counts} from the leaves up"

# Connect the supplies and keep repair off the tree
# Supplies are connected first, because global_connect passes over cells marked not to be touched.
global_connect
set kept 0
foreach inst $buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
  incr kept
}
$port_net setDoNotTouch 1

# Report slew and arrival at the scan-enable pins
# The pin properties take the worst over the flow's corners, which for both figures is SS.
estimate_parasitics -placement
set worst_slew 0.0
set worst_arrival 0.0
set slew_pin ""
set arrival_pin ""
set over 0
foreach pin [get_pins -of_objects [get_nets scan_enable_leaf_*_y] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$slew > $slew_limit} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set arrival_pin [get_full_name $pin]
  }
}
puts [format "scan_enable_tree: worst slew at SS %.1f ps at %s, %d pins over %.0f ps" $worst_slew $slew_pin $over $slew_limit]
puts [format "scan_enable_tree: worst arrival at SS %.1f ps at %s" $worst_arrival $arrival_pin]
puts "scan_enable_tree: $kept buffers and their nets kept from repair"
if {$over} {
  error "scan_enable_tree: $over scan-enable pins over $slew_limit ps of slew"
}
