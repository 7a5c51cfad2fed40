# Cell density in square bins
# Run in openroad with TSO_DENSITY_ODB and TSO_DENSITY_BIN (um). A bin's density is its cell area over its
# area outside the macros and their 2 um halos; bins that are three quarters covered are left out.

read_db $::env(TSO_DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int($::env(TSO_DENSITY_BIN) * $dbu)}]
set halo [expr {2 * $dbu}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set nx [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
set ny [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]

# Add a box's area to the bins it overlaps
proc tso_add_box {name bx0 by0 bx1 by1} {
  upvar $name sums
  global x0 y0 bin nx ny
  for {set i [expr {max(0, ($bx0 - $x0) / $bin)}]} {$i <= min($nx - 1, ($bx1 - 1 - $x0) / $bin)} {incr i} {
    for {set j [expr {max(0, ($by0 - $y0) / $bin)}]} {$j <= min($ny - 1, ($by1 - 1 - $y0) / $bin)} {incr j} {
      set cx [expr {min($bx1, $x0 + ($i + 1) * $bin) - max($bx0, $x0 + $i * $bin)}]
      set cy [expr {min($by1, $y0 + ($j + 1) * $bin) - max($by0, $y0 + $j * $bin)}]
      if {$cx > 0 && $cy > 0} {
        set key $i,$j
        set sums($key) [expr {([info exists sums($key)] ? $sums($key) : 0.0) + double($cx) * $cy}]
      }
    }
  }
}

# Sum cells and macros by bin
array set cells {}
array set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    tso_add_box blocked [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {![regexp {^(FILLER|TAPCELL)} [$inst getName]]} {
    tso_add_box cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Report the densest bins and the count above each level
set rows {}
set area [expr {double($bin) * $bin}]
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set free [expr {$area - ([info exists blocked($i,$j)] ? min($blocked($i,$j), $area) : 0.0)}]
    if {$free < 0.25 * $area} {
      continue
    }
    lappend rows [list $i $j [expr {([info exists cells($i,$j)] ? $cells($i,$j) : 0.0) / $free}]]
  }
}
set rows [lsort -real -decreasing -index 2 $rows]
puts "density: $::env(TSO_DENSITY_ODB), [llength $rows] bins of $::env(TSO_DENSITY_BIN) um"
foreach row [lrange $rows 0 19] {
  lassign $row i j density
  puts [format "density: bin at x %6.1f y %6.1f um  %.2f" [expr {($x0 + $i * $bin) / double($dbu)}] \
    [expr {($y0 + $j * $bin) / double($dbu)}] $density]
}
foreach level {0.9 0.8 0.7 0.6} {
  set count 0
  foreach row $rows {
    if {[lindex $row 2] >= $level} {
      incr count
    }
  }
  puts "density: $count bins at or above [expr {round($level * 100)}]%"
}
