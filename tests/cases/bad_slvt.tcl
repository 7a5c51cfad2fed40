# Database with too many SLVT cells

read_db $::env(TSO_CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every other logic cell to its SLVT twin
# Half of the cells is far above the 28% limit, so the measurement must refuse the copy.
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] || [regexp {^(TAPCELL|FILLER|DECAP|SDF|ICG)} $name]} {
    continue
  }
  # Leave the clock tree's cells, which the tree stage marks as not to be touched
  if {[$inst isDoNotTouch]} {
    continue
  }
  incr index
  if {$index % 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "bad_slvt: swapped $swapped cells to SLVT"
write_db $::env(TSO_CASE_ODB)
