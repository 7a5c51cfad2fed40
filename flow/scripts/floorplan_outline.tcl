# Floorplan outline

# Bar the dont-use cells
# The floorplan stage repairs timing before anything sets the list, and would otherwise swap flops to SLVT.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
# Each flop is counted at the area of the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan [$db findMaster SDFHx${drive}_$suffix]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core
# The outline is fixed at RTL freeze from the cell area that the frozen netlist measured, at the target
# utilisation and aspect ratio. Its height is a whole number of eight-row steps (2.16 um), the common step
# of the rows and the M4 tracks, so that SRAMs flush with the north edge keep their pins on track.
lassign $::env(TSO_CORE_SIZE) width height
set utilization [expr {$::env(TSO_UTILIZATION) / 100.0}]

# Set die and core
set margin $::env(TSO_DIE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# Record the area basis for the floorplan check
odb::dbDoubleProperty_create $block tso_outline_cell_area $cell_area

# Report the derivation
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line [list \
  [format "cell area        %10.1f um2 (%d flops counted as scan flops)" $cell_area $flops] \
  [format "macro area       %10.1f um2" $macro_area] \
  [format "utilisation      %10.1f %%" [expr {100 * $utilization}]] \
  [format "core             %10.3f x %.3f um (aspect %.2f, fixed at RTL freeze)" $width $height [expr {$width / $height}]] \
  [format "core utilisation %10.2f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]] \
  "core area        $::env(CORE_AREA)" \
  "die area         $::env(DIE_AREA)"] {
  puts "Outline: $line"
  puts $report $line
}
close $report
