# Cutter region

source [file dirname [info script]]/columns.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $columns centre] centre_x0 centre_x1

# Collect the cutter's cells
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_cutter/* [$inst getName]]} {
    lappend cells $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {![llength $cells]} {
  error "cutter_region: no instance under u_cutter, so synthesis has not kept the cutter's hierarchy"
}
set mean_area [expr {$cell_area / [llength $cells]}]

# Size the region
# It holds the cutter, its repair cells and the ECO's added instances at the cutter's mean cell area, at the
# set utilisation.
# It spans the centre column less a channel on each side and hangs below the lower centre SRAM's halo,
# less a strip that the template staging region takes.
set spare $::env(TSO_CUTTER_SPARE)
set utilization [expr {$::env(TSO_CUTTER_UTILIZATION) / 100.0}]
set area [expr {($cell_area + ($spare + $::env(TSO_CUTTER_REPAIR)) * $mean_area) / $utilization}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set step [$site getWidth]
set channel [expr {5 * $dbu}]

# Keep the region's edges on the row sites, or legalised cells stick out of it
set x0 [tso_site_up [expr {$centre_x0 + $channel}] $core_x0 $step]
set x1 [expr {$centre_x1 - $channel}]
set x1 [expr {$x1 - ($x1 - $core_x0) % $step}]
set rows [expr {int(ceil($area * $dbu * $dbu / ($x1 - $x0) / $row_height))}]
set lowest $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > $centre_x0 && [[$inst getBBox] xMin] < $centre_x1} {
    set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set strip [expr {round($::env(TSO_STAGING_STRIP) * $dbu)}]
set y1 [expr {$core_y0 + (($lowest - $halo - $strip - $core_y0) / $row_height) * $row_height}]
set y0 [expr {$y1 - $rows * $row_height}]
if {$y0 < [lindex [dict get $columns band] 1]} {
  error "cutter_region: the region would reach into the south band"
}

# Fence the cutter
set region [odb::dbRegion_create $block cutter]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region cutter]
foreach inst $cells {
  $group addInst $inst
}

# Report the region
set region_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
set report [open $::env(REPORTS_DIR)/2_cutter_region.txt w]
foreach line [list \
  [format "cutter cells     %d, %.1f um2 (mean %.3f um2)" [llength $cells] $cell_area $mean_area] \
  [format "region           %.3f %.3f %.3f %.3f um (%.1f x %.1f um, %.1f um2)" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $region_area] \
  [format "utilisation      %.1f %% now, %.1f %% with %d more instances" \
    [expr {100 * $cell_area / $region_area}] [expr {100 * ($cell_area + $spare * $mean_area) / $region_area}] $spare]] {
  puts "Cutter region: $line"
  puts $report $line
}
close $report
