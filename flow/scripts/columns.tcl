# Floorplan columns

# Return the strip's columns for the open block, in database units.
# Keys: west, centre, lane0 to lane3 (x0 x1 of each column), logic0 to logic3 (the lane logic between a
# group's SRAMs), b0_0 to b1_3 (the x of each payload SRAM), template, ident (x of the centre SRAMs),
# band (y0 y1 of the south band) and core (x0 y0 x1 y1).
proc tso_columns {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]

  set payload [[$db findMaster fakeram_256x128] getWidth]
  set payload_height [[$db findMaster fakeram_256x128] getHeight]
  set template [[$db findMaster fakeram7_64x256] getWidth]
  set ident [[$db findMaster fakeram_256x64] getWidth]
  set west [expr {round($::env(TSO_WEST_COLUMN) * $dbu)}]
  set centre [expr {round($::env(TSO_CENTRE_COLUMN) * $dbu)}]

  # Size the lane logic
  # Each of the nine columns after the west one starts on the next site, which costs at most one site each.
  set free [expr {($x1 - $x0) - $west - $centre - 8 * $payload - 9 * $step}]
  set logic [expr {($free / 4 / $step) * $step}]
  if {$logic < 20 * $dbu} {
    error "tso_columns: the core is [expr {($x1 - $x0) / double($dbu)}] um wide, which leaves\
      [expr {$logic / double($dbu)}] um of lane logic per group"
  }

  set columns [dict create core [list $x0 $y0 $x1 $y1] logic_width $logic]
  dict set columns west [list $x0 [expr {$x0 + $west}]]
  dict set columns band [list $y0 [expr {$y1 - $payload_height}]]
  set x [tso_site_up [expr {$x0 + $west}] $x0 $step]
  foreach group {0 1 c 2 3} {
    if {$group eq "c"} {
      dict set columns centre [list $x [expr {$x + $centre}]]
      dict set columns template $x
      set ident_x [expr {$x + $centre - $ident}]
      dict set columns ident [expr {$ident_x - ($ident_x - $x0) % $step}]
      set x [tso_site_up [expr {$x + $centre}] $x0 $step]
      continue
    }
    set start $x
    dict set columns b0_$group $x
    set logic_x0 [expr {$x + $payload}]
    set x [tso_site_up [expr {$x + $payload + $logic}] $x0 $step]
    dict set columns logic$group [list $logic_x0 $x]
    dict set columns b1_$group $x
    set x [tso_site_up [expr {$x + $payload}] $x0 $step]
    dict set columns lane$group [list $start [expr {[dict get $columns b1_$group] + $payload}]]
  }
  set east [expr {[dict get $columns b1_3] + $payload}]
  if {$east > $x1} {
    error "tso_columns: the columns end at [expr {$east / double($dbu)}] um, beyond the core"
  }
  return $columns
}

# Round x up to the next placement site of a row that starts at origin.
proc tso_site_up {x origin step} {
  return [expr {$origin + (($x - $origin + $step - 1) / $step) * $step}]
}
