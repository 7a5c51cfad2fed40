# Header context regions

source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns band] band_y0 band_y1
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set row_height [$site getHeight]
set pin_band [expr {round($::env(TSO_PIN_EDGE_BAND) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Sort the context words by lane group
# Word w of chunk k holds header bytes 32k+2w and 32k+2w+1, which the merge sends on output byte
# (32k+2w) mod 64, so in lane group ((32k+2w) mod 64) / 16. Left to itself global placement draws
# every context west of the centre after the staging logic, and the words of groups 2 and 3 then
# cross the centre twice. The database escapes the brackets of generated names.
set pattern {^u_header\.g_ctx\\?\[([0-9]+)\\?\]\.g_chunk\\?\[([0-9]+)\\?\]\.g_word\\?\[([0-9]+)\\?\]\.}
set lanes [dict create 0 {} 1 {} 2 {} 3 {}]
set count 0
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> context chunk word]} {
    set lane [expr {((32 * $chunk + 2 * $word) % 64) / 16}]
    dict set lanes $lane [dict merge [dict get $lanes $lane] [dict create [$inst getName] $inst]]
    incr count
  }
}
if {$count < 1000} {
  error "context_region: found $count context cells, so the header contexts were not found by name"
}

# Fence each group's words above the south band
# The box spans the group's lane logic less the SRAMs' pin bands, which are kept for hold buffers, and
# is as tall as the words need at the region's utilisation.
set limit $::env(TSO_CONTEXT_UTILIZATION)
foreach lane {0 1 2 3} {
  set members [dict get $lanes $lane]
  lassign [dict get $columns logic$lane] logic_x0 logic_x1
  set x0 [tso_site_up [expr {$logic_x0 + $pin_band}] [lindex [dict get $columns core] 0] $step]
  set x1 [expr {$logic_x1 - $pin_band}]
  set x1 [expr {$x1 - ($x1 - [lindex [dict get $columns core] 0]) % $step}]
  set area [expr {[tso_cell_area $members] * $dbu * $dbu}]
  set rows [expr {int(ceil(100.0 * $area / $limit / ($x1 - $x0) / $row_height))}]
  set y0 [expr {$band_y0 + ((($band_y1 + $halo_y - $band_y0) + $row_height - 1) / $row_height) * $row_height}]
  set y1 [expr {$y0 + $rows * $row_height}]
  tso_fence context$lane EXCLUSIVE $members 0 [list [list $x0 $y0 $x1 $y1]] $limit
}

