# Grid without the SRAM straps

# Remove the M7 straps over the macros and their vias
# The SRAMs' current must then reach M8 through the core grid beside them, as in the first full pass.
read_db $::env(TSO_CHECK_ODB)
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M7" ni $layers} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach box $boxes {
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
}
if {!$removed} {
  error "bad_grid: found no M7 strap over a macro"
}
puts "Case grid: removed $removed M7 straps and vias over the macros"
write_db $::env(TSO_CASE_ODB)
