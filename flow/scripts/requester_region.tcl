# Read requester region

source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1

# Collect the read requester and its copy of the descriptor fields
# Its dma_rd pins lie on the north edge above the ident SRAM. With the centre fenced around it, the placer
# had put its registers in the lane logic of groups 2 and 3, about 100 um east of the pins, and their nets
# crossed the SRAM column of group 2 twice, where the last of the global route's overflow lay.
set pattern {^u_read_req\.|^u_desc_queue\.rq_(entry_q|ptr)}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend flops $inst
  }
}
if {[llength $flops] < 200} {
  error "requester_region: found [llength $flops] read requester registers"
}
set members [dict create]
foreach inst $flops {
  dict set members [$inst getName] $inst
}
set gates [tso_path_gates $flops $flops]
set members [dict merge $members $gates]

# Place the region under the ident SRAM
# It stands on the cutter's region against the payload SRAM of lane group 2, below the ident SRAM's halo and
# straight below the read port's pins, as wide as its cells need at its utilisation. The staging region,
# placed after it, ends at its west edge.
set ident ""
foreach inst [$block getInsts] {
  if {[string match u_ident_ram*u_macro [$inst getName]]} {
    set ident $inst
  }
}
set cutter [$block findRegion cutter]
if {$ident eq "" || $cutter eq "NULL"} {
  error "requester_region: the ident SRAM and the cutter's region must be placed first"
}
set ident_box [$ident getBBox]
set east_macro ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] >= [$ident_box xMax] - $dbu
      && ($east_macro eq "" || [$box xMin] < [[$east_macro getBBox] xMin])} {
    set east_macro $inst
  }
}
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set row_height [$site getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set x1 [expr {[[$east_macro getBBox] xMin] - $halo_x}]
set x1 [expr {$x1 - ($x1 - $core_x0) % $step}]
set y0 [[lindex [$cutter getBoundaries] 0] yMax]
set y1 [expr {$core_y0 + (([$ident_box yMin] - $halo_y - $core_y0) / $row_height) * $row_height}]
set area [expr {[tso_cell_area $members] * $dbu * $dbu}]
set width [expr {int(ceil(100.0 * $area / $::env(TSO_REQUESTER_UTILIZATION) / ($y1 - $y0) / $step)) * $step}]
set x0 [expr {$x1 - $width}]

# Fence the requester
tso_fence requester EXCLUSIVE $members [dict size $gates] [list [list $x0 $y0 $x1 $y1]] $::env(TSO_REQUESTER_UTILIZATION)
