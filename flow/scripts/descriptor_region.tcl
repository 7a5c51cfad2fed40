# Descriptor queue region

source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1

# Collect the descriptor queue and the read requester
# Each entry takes dma_desc_data straight from the pins behind its own clock gate. Left to itself the
# placer draws each entry bit towards its consumers all along the strip, and the gated tree of one entry
# then spans the strip, with the worst clock slew and port skew of the block. The queue's copies of the
# head entries and the read requester go with the entries, since each copy bit selects among four entry
# bits. Placed in lane groups 2 and 3, as the fenced centre left them, the copies and the requester put
# about 490 nets across the SRAM column east of the centre.
set pattern {^u_desc_queue\.|^u_read_req\.}
set members [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
    dict set members [$inst getName] $inst
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
}
if {[llength $flops] < 900} {
  error "descriptor_region: found [llength $flops] descriptor queue and read requester registers"
}

# Add the gates between these registers
set gates [tso_path_gates $flops $flops]
set members [dict merge $members $gates]

# Place the region under the north port band
# It spans the gap between the template SRAM's pin channel and the ident SRAM's halo along the core's
# north edge, where the descriptor pins are, and is as tall as its cells need at its utilisation.
# Fenced area that the queue leaves empty would push other centre logic into the lane groups.
set channel [$block findRegion template_channel]
set ident_box ""
foreach inst [$block getInsts] {
  if {[string match u_ident_ram*u_macro [$inst getName]]} {
    set ident_box [$inst getBBox]
  }
}
if {$channel eq "NULL" || $ident_box eq ""} {
  error "descriptor_region: the template channel and the ident SRAM must be placed first"
}
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set row_height [$site getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set port_band [expr {round($::env(TSO_NORTH_PORT_BAND) * $dbu)}]
set x0 [[lindex [$channel getBoundaries] 0] xMax]
set x1 [expr {[$ident_box xMin] - $halo_x}]
set x1 [expr {$x1 - ($x1 - $core_x0) % $step}]
set y1 [expr {$core_y0 + (($core_y1 - $core_y0) / $row_height) * $row_height}]
set area [expr {[tso_cell_area $members] * $dbu * $dbu}]
set rows [expr {int(ceil(100.0 * $area / $::env(TSO_DESCRIPTOR_UTILIZATION) / ($x1 - $x0) / $row_height))}]
set y0 [expr {max($y1 - $rows * $row_height, $core_y0 + (($core_y1 - $port_band - $core_y0) / $row_height) * $row_height)}]

# Fence the queue
tso_fence descriptor EXCLUSIVE $members [dict size $gates] [list [list $x0 $y0 $x1 $y1]] $::env(TSO_DESCRIPTOR_UTILIZATION)
