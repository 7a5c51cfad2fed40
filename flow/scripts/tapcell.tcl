# Tap cells

# Cut rows around macros and place taps
# The ASAP7 tap cell also serves as endcap, so every row segment is tapped at both ends. Segments shorter
# than the minimum width are removed, because tapcell leaves short segments beside a macro untapped.
tapcell \
  -distance $::env(TSO_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TSO_ROW_MIN_WIDTH)

# Report the taps
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts "Taps: $taps $::env(TAP_CELL_NAME) cells, $::env(TSO_TAP_DISTANCE) um apart"
