# Outlier cells after global placement

# Move each free cell that stands outside the box of the cells it connects to into the middle of that box
# Global placement keeps every non-member out of the fences, and the centre column is fenced from the
# descriptor queue along the north edge down to the cutter, so a gate between two of those regions found no
# room near them. It was pushed along the rows into the lane groups: an inverter of a descriptor entry bit
# stood at x = 43 um with its driver at x = 259 um and all its loads at x = 180 to 240 um. With the staging
# fence released such a cell has room between its connections, and legalisation takes it from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(TSO_OUTLIER_MARGIN) * $dbu)}]

set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {$other ne $inst} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign [$inst getLocation] x y
  set x0 [lindex $xs 0]
  set x1 [lindex $xs end]
  set y0 [lindex $ys 0]
  set y1 [lindex $ys end]
  if {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin} {
    set middle [expr {[llength $xs] / 2}]
    set new_x [lindex $xs $middle]
    set new_y [lindex $ys $middle]
    set distance [expr {$distance + (abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts [format "outlier_cells: %d cells moved into the box of their connections, %.0f um in all" $moved $distance]
