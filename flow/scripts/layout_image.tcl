# Layout picture

read_db $::env(TSO_IMAGE_ODB)
set block [ord::get_db_block]
set boxes $::env(OBJECTS_DIR)/layout_image_boxes.txt

# Write one box a line
# Flops are coloured by their unit, other cells by kind. Combinational cells lose their module names in
# mapping, so only the cutter's hierarchy colours them all.
set stream [open $boxes w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match u_cutter/* $name]} {
    set kind cutter
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp {^SDF} $master]} {
    set path [split $name ./]
    set kind [expr {[llength $path] > 1 ? "flop:[lindex $path 0]" : "flop:top"}]
  } else {
    set kind logic
  }
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set region [$block findRegion cutter]
if {$region ne "NULL"} {
  foreach box [$region getBoundaries] {
    puts $stream "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Add the detailed router's violations, each drawn at least 1 um wide so that it shows
if {[info exists ::env(TSO_IMAGE_MARKERS)] && $::env(TSO_IMAGE_MARKERS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(TSO_IMAGE_MARKERS)]
  set markers 0
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      puts $stream [format "marker %d %d %d %d" [expr {round(($x - 0.5) * $dbu)}] [expr {round(($y - 0.5) * $dbu)}] \
        [expr {round(($x + 0.5) * $dbu)}] [expr {round(($y + 0.5) * $dbu)}]]
      incr markers
    }
  }
  close $report
  puts "Layout picture: $markers violations from $::env(TSO_IMAGE_MARKERS)"
}
close $stream

# Draw the picture
exec klayout -zz -rd boxes=$boxes -rd image=$::env(TSO_IMAGE) -rd width=1000 \
  -r [file dirname [info script]]/layout_image.py >@ stdout 2>@ stderr
