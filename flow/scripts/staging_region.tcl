# Template staging region

source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1

# Collect the template's side of the header builder
# These are the staging copies, the fetch register with the template's sums, the register window, the
# packet stages V and S with their fields, and the bus register with its controls. Their wires run to the
# template SRAM's pins and to each other. Left out of the region, the V and S stages were pushed by it over
# the lane logic of groups 0 and 1, and 366 nets of the patch logic then crossed the SRAM column west of
# the centre on their way to the bus register.
set pattern {^u_header\.(g_staging|fetch_|u_fetch_gate|mark_|part_|word_|acc_|found_|final_|win_|bus_|u_bus_gate|v_|u_v_gate|s_|seg_|next_|cur_|u_cur_gate|u_cur_sums_gate|plan_|last_template|ident_addr_hold|ident_cached|have|xfer_)}
set members [dict create]
set template ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $pattern $name] && [$inst getGroup] eq "NULL"} {
    dict set members $name $inst
  } elseif {[string match u_tmpl_ram*u_macro $name]} {
    set template $inst
  }
}
set flops {}
dict for {name inst} $members {
  if {[[$inst getMaster] isSequential]} {
    lappend flops $inst
  }
}
if {[llength $flops] < 2500 || $template eq ""} {
  error "staging_region: found [llength $flops] staging and fetch registers and template SRAM '$template'"
}

# Add the gates between these registers, the template SRAM and its channel
set ends [concat $flops [list $template]]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "template_channel"} {
    lappend ends $inst
  }
}
set gates [tso_path_gates $ends $ends]
set members [dict merge $members $gates]

# Place the region between the centre SRAMs
# The box fills the gap between the template SRAM's pin channel and the ident SRAM, from the cutter's region
# up to the descriptor queue's region along the north edge. It must stay one rectangle. Global placement
# keeps a region's cells within its bounding box only, so an earlier L-shaped region, with a strip under
# both centre SRAMs, left 1,410 of its 4,608 registers over the template SRAM and in its channel, and
# detailed placement then piled them at 100% density along the channel's east edge.
set ident_box ""
foreach inst [$block getInsts] {
  if {[string match u_ident_ram*u_macro [$inst getName]]} {
    set ident_box [$inst getBBox]
  }
}
set cutter [$block findRegion cutter]
set channel [$block findRegion template_channel]
if {$ident_box eq "" || $cutter eq "NULL" || $channel eq "NULL"} {
  error "staging_region: the centre SRAMs, the cutter's region and the template channel must be placed first"
}
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set row_height [$site getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set port_band [expr {round($::env(TSO_NORTH_PORT_BAND) * $dbu)}]
set cutter_box [lindex [$cutter getBoundaries] 0]

set gap_x0 [[lindex [$channel getBoundaries] 0] xMax]
set gap_x1 [expr {[$ident_box xMin] - $halo_x}]
set gap_x1 [expr {$gap_x1 - ($gap_x1 - $core_x0) % $step}]
set descriptor [$block findRegion descriptor]
set gap_y1 [expr {$descriptor eq "NULL" ? $core_y0 + (($core_y1 - $port_band - $core_y0) / $row_height) * $row_height : [[lindex [$descriptor getBoundaries] 0] yMin]}]
set boxes [list [list $gap_x0 [$cutter_box yMax] $gap_x1 $gap_y1]]

# Fence the staging logic
tso_fence staging EXCLUSIVE $members [dict size $gates] $boxes $::env(TSO_STAGING_UTILIZATION)
