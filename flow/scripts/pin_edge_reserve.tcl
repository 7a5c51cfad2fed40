# Pin edge reservation

# Hold room for the SRAM hold buffers
# The template SRAM is left out, since its pin channel is fenced. Placement may fill a band along each SRAM pin edge only to TSO_PIN_EDGE_DENSITY, so fixed decap cells
# hold the rest of the band, next to the macro's halo, until detailed placement ends. Placement blockages
# would do the same, but the global placer adds every blockage to the fixed area of the cutter's region
# and then diverges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TSO_RESERVE_CELL)]
set halo [expr {round($::env(TSO_MACRO_HALO) * $dbu)}]
set band [expr {round($::env(TSO_PIN_EDGE_BAND) * $dbu)}]
set reserve [expr {$band * (100 - $::env(TSO_PIN_EDGE_DENSITY)) / 100}]
set width [$master getWidth]

# Index the fixed cells by row
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    dict lappend fixed [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

# Collect the fenced boxes
set fences {}
foreach region [$block getRegions] {
  foreach fence [$region getBoundaries] {
    lappend fences [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
  }
}

# Fill each row beside a pin edge
# A band whose middle lies inside a fence is left out. The counter SRAM's pin edge faces the staging region, whose
# cells the global placer pressed against the fence's east edge over the fixed band, and detailed
# placement then packed them at 100% density beside it, where the router left most of its markers.
set count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [string match u_tmpl_ram* [$macro getName]]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $reserve}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $reserve}]
  }
  set fenced 0
  foreach fence $fences {
    lassign $fence fx0 fy0 fx1 fy1
    set middle [expr {($x0 + $x1) / 2}]
    if {$fx0 < $middle && $middle < $fx1 && [$box yMin] < $fy1 && $fy0 < [$box yMax]} {
      set fenced 1
    }
  }
  if {$fenced} {
    puts "Pin edge reservation: [$macro getName] faces a fenced region, no band"
    continue
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] ||
        [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set step [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set x [expr {$origin + (max($x0, $origin) - $origin + $step - 1) / $step * $step}]
    set taken [expr {[dict exists $fixed [$row_box yMin]] ? [dict get $fixed [$row_box yMin]] : {}}]
    while {$x + $width <= min($x1, [$row_box xMax])} {
      set clash 0
      foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clash [lindex $span 1]
        }
      }
      if {$clash} {
        set x [expr {$origin + ($clash - $origin + $step - 1) / $step * $step}]
        continue
      }
      set inst [odb::dbInst_create $block $master pin_edge_reserve_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr count
      set x [expr {$x + $width}]
    }
  }
}
global_connect
puts "Pin edge reservation: $count $::env(TSO_RESERVE_CELL) cells hold\
  [expr {100 - $::env(TSO_PIN_EDGE_DENSITY)}]% of a $::env(TSO_PIN_EDGE_BAND) um band beside each SRAM pin edge"
