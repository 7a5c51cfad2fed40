# Template SRAM pin channel

source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1

# Find the cells on the template SRAM's signal pins
# Its read-data and write-data pins sit on every M4 track of its east edge, so each of their nets turns
# on M5 or M3 right at the edge. Only the cells that drive or take a pin directly share the channel with
# those turns. The clock pin is left out, since the tree hangs it later.
set template ""
foreach inst [$block getInsts] {
  if {[string match u_tmpl_ram*u_macro [$inst getName]]} {
    set template $inst
  }
}
if {$template eq ""} {
  error "template_channel: no template SRAM"
}
set members [dict create]
set pins 0
foreach iterm [$template getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
    continue
  }
  incr pins
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst ne $template} {
      dict set members [$inst getName] $inst
    }
  }
}
if {$pins < 500 || [dict size $members] < 256} {
  error "template_channel: found $pins signal pins and [dict size $members] cells on them"
}

# Place the channel in front of the pin edge
# The template SRAM is mirrored, so its pins face east. The channel spans the macro's height and
# TSO_TEMPLATE_CHANNEL from its edge, halo included.
set box [$template getBBox]
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set row_height [$site getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set width [expr {round($::env(TSO_TEMPLATE_CHANNEL) * $dbu)}]
set x0 [tso_site_up [expr {[$box xMax] + $halo_x}] $core_x0 $step]
set x1 [expr {[$box xMax] + $width}]
set x1 [expr {$x1 - ($x1 - $core_x0) % $step}]
set y0 [expr {$core_y0 + (([$box yMin] - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
set y1 [expr {$core_y0 + (($core_y1 - $core_y0) / $row_height) * $row_height}]

# Fence the channel
tso_fence template_channel EXCLUSIVE $members 0 [list [list $x0 $y0 $x1 $y1]] $::env(TSO_TEMPLATE_CHANNEL_UTILIZATION)
