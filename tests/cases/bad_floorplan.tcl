# Bad floorplan cases

read_db $::env(TSO_CHECK_ODB)
set block [ord::get_db_block]

switch $::env(TSO_CASE) {
  macro-orientation {
    # Turn bank 0's SRAM of lane group 0 so that its pins face the west column
    foreach candidate [$block getInsts] {
      if {[string match *u_buf_b0_g0?u_macro [$candidate getName]]} {
        set inst $candidate
      }
    }
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "Case macro-orientation: [$inst getName] set to R0"
  }
  pin-sides {
    # Move the first completion data pin from the north edge to the south edge
    set bpin [lindex [[$block findBTerm {dma_cpl_data[0]}] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y0 [[$block getDieArea] yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 [expr {$y0 + $height}]
    puts "Case pin-sides: dma_cpl_data\[0\] moved to the south edge"
  }
  default {
    error "bad_floorplan: no case $::env(TSO_CASE)"
  }
}

write_db $::env(TSO_CASE_ODB)
