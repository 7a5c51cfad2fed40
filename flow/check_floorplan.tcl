# Floorplan and scan check

source [file dirname [info script]]/scripts/columns.tcl

read_db $::env(TSO_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking $::env(TSO_CHECK_ODB)"

set passed 0
set failed 0
proc verdict {name faults detail} {
  global passed failed
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "FAIL $name: $fault"
    }
    if {[llength $faults] > 10} {
      puts "FAIL $name: and [expr {[llength $faults] - 10}] more"
    }
    incr failed
  } else {
    puts "PASS $name: $detail"
    incr passed
  }
}
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  } else {
    lappend cells $inst
  }
}

# Check utilisation and aspect
# The outline holds the synthesised cell area, with flops at their scan size, and the macros at the target.
set faults {}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set basis [odb::dbDoubleProperty_find $block tso_outline_cell_area]
set macro_area 0.0
dict for {name inst} $macros {
  set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
}
if {$basis eq "NULL"} {
  lappend faults "the database does not record the cell area that sized its outline"
  set outline_pct 0
} else {
  set outline_pct [expr {100 * ([$basis getValue] + $macro_area) / $core_area}]
  if {abs($outline_pct - $::env(TSO_UTILIZATION)) > 0.5} {
    lappend faults [format "the outline is at %.2f %% utilisation, not %s %%" $outline_pct $::env(TSO_UTILIZATION)]
  }
}
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - $::env(TSO_ASPECT_RATIO)) > 0.05 * $::env(TSO_ASPECT_RATIO)} {
  lappend faults [format "the core's aspect is %.2f, not %s" $aspect $::env(TSO_ASPECT_RATIO)]
}
set placed_area $macro_area
foreach inst $cells {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
verdict utilisation $faults [format "core %s x %s um, %.2f %% at the outline, %.2f %% placed" \
  [microns [$core dx]] [microns [$core dy]] $outline_pct [expr {100 * $placed_area / $core_area}]]

# Check macro placement and orientation
# Every SRAM stands upright and flush north. In each lane group bank 0 is mirrored on the west and bank 1
# unmirrored on the east, so that their pins face inward. The template SRAM is mirrored to face the ident SRAM.
set faults {}
set expected {}
set order {}
foreach group {0 1 c 2 3} {
  if {$group eq "c"} {
    lappend order u_tmpl_ram?u_macro MY u_ident_ram?u_macro R0
  } else {
    lappend order u_buf_b0_g$group?u_macro MY u_buf_b1_g$group?u_macro R0
  }
}
set previous_x1 [$core xMin]
foreach {suffix orientation} $order {
  set matches [lsearch -all -inline -glob [dict keys $macros] *$suffix]
  if {[llength $matches] != 1} {
    lappend faults "[llength $matches] macros match $suffix"
    continue
  }
  set inst [dict get $macros [lindex $matches 0]]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend faults "$name is [$inst getOrient], not $orientation"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend faults "$name ends at y [microns [$box yMax]], not flush with the core's north edge"
  }
  if {[$box xMin] < $previous_x1} {
    lappend faults "$name at x [microns [$box xMin]] is out of the west to east order"
  }
  set previous_x1 [$box xMax]
}
if {[dict size $macros] != 10} {
  lappend faults "the block has [dict size $macros] macros, not 10"
}
verdict macro-orientation $faults "10 SRAMs upright, flush north, in lane group order, pins inward"

# Check keep-outs
# No cell may stand in a macro's halo, and the pin-edge bands must keep room for the SRAM hold buffers.
set faults {}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set bands {}
set band [expr {round($::env(TSO_PIN_EDGE_BAND) * $dbu)}]
dict for {name inst} $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo_x}]
    set x1 [expr {$x0 + $band}]
  } else {
    set x1 [expr {[$box xMin] - $halo_x}]
    set x0 [expr {$x1 - $band}]
  }
  lappend bands [list $x0 [$box yMin] $x1 [$box yMax] 0.0]
}
foreach inst $cells {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
    continue
  }
  if {[string match pin_edge_reserve_* [$inst getName]]} {
    lappend faults "[$inst getName] still holds a pin edge band"
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "[$inst getName] stands in the halo of $name"
    }
  }
  set index 0
  foreach band $bands {
    lassign $band x0 y0 x1 y1 used
    set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lset bands $index 4 [expr {$used + $overlap_x * $overlap_y / double($dbu * $dbu)}]
    }
    incr index
  }
}
set free 0.0
set band_area 0.0
foreach band $bands {
  lassign $band x0 y0 x1 y1 used
  set area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  set band_area [expr {$band_area + $area}]
  set free [expr {$free + $area - $used}]
}
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set needed [expr {$::env(TSO_HOLD_BUFFERS) * [area_of $hold_master]}]
if {$free < $needed} {
  lappend faults [format "the pin-edge bands have %.0f um2 free, less than the %.0f um2 of %d %s" \
    $free $needed $::env(TSO_HOLD_BUFFERS) $::env(HOLD_BUF_CELL)]
}
verdict keep-outs $faults [format "no cell in a macro halo, %.0f of %.0f um2 free in the pin-edge bands (%.0f needed)" \
  $free $band_area $needed]

# Check pin sides and order
# The pin order file fixes each port's edge and its rank along it, west to east or south to north.
set faults {}
set stream [open $::env(TSO_PIN_ORDER)]
set ranks {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "edge,*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] edge column rank port
  dict set ranks $port [list $edge $rank]
}
close $stream
set along {north {} south {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend faults "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set edge other
  }
  switch -glob $name {
    dma_* {set side north}
    mac_* {set side south}
    default {set side west}
  }
  if {$edge ne $side} {
    lappend faults "$name is on the $edge edge, not the $side edge"
    continue
  }
  if {![dict exists $ranks $name] || [lindex [dict get $ranks $name] 0] ne $edge} {
    lappend faults "$name is not listed for the $edge edge in the pin order"
    continue
  }
  dict lappend along $edge [list $position [lindex [dict get $ranks $name] 1] $name]
}
dict for {edge pins} $along {
  set previous -1
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin position rank name
    if {$rank < $previous} {
      lappend faults "$name on the $edge edge is out of the pin order"
    }
    set previous $rank
  }
}
set columns [tso_columns]
foreach bterm [$block getBTerms] {
  if {![regexp {^(dma_cpl_data|mac_tdata)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    continue
  }
  set group [expr {$bit / 128}]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [dict get $columns lane$group] x0 x1
  if {$x < $x0 || $x > $x1} {
    lappend faults "[$bterm getName] at x [microns $x] is outside lane group $group"
  }
}
verdict pin-sides $faults [format "dma_ %d pins north, mac_ %d south, %d west, in the order of %s" \
  [llength [dict get $along north]] [llength [dict get $along south]] [llength [dict get $along west]] \
  [file tail $::env(TSO_PIN_ORDER)]]

# Check routing layers
set faults {}
set limits [open [file dirname [info script]]/../signoff/malawi_tso.limits.toml]
set top_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
if {$top_layer eq ""} {
  lappend faults "the limits name no top_layer"
} elseif {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  lappend faults "$routed signal nets have wires, and this check reads placed designs only"
}
verdict routing-layers $faults "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), signal pins at $top_layer or below"

# Check scan
# Every flop is a scan flop whose SE reaches scan_en through buffers alone. Sixteen chains run from scan_in[i]
# to scan_out[i] through SI and QN, and repair buffers or inverters, and every flop is on exactly one of them.
# Chain 15 holds the reg_clk flops alone and the others core_clk flops alone.
set faults {}
set scan_en [[$block findBTerm scan_en] getNet]
set reaches [dict create [$scan_en getId] 1]
proc reaches_scan_en {net} {
  global reaches
  set trail {}
  while {![dict exists $reaches [$net getId]]} {
    lappend trail [$net getId]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      foreach id $trail {
        dict set reaches $id 0
      }
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set result [dict get $reaches [$net getId]]
  foreach id $trail {
    dict set reaches $id $result
  }
  return $result
}
proc clock_source {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend faults "[$inst getName] is a $master_name, without scan"
    continue
  }
  if {![string match SDF* $master_name]} {
    continue
  }
  incr flops
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL" || ![reaches_scan_en $se]} {
    lappend faults "[$inst getName] has SE off scan_en"
  }
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  while 1 {
    set found {}
    set ends {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      lappend ends {*}[lmap bterm [$net getBTerms] {$bterm getName}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $found] > 1} {
      lappend faults "chain $chain branches to [llength $found] scan inputs after $length flops"
      break
    }
    if {![llength $found]} {
      if {"scan_out\[$chain\]" ni $ends} {
        lappend faults "chain $chain ends after $length flops away from scan_out\[$chain\]"
      }
      break
    }
    set inst [lindex $found 0]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] is reached twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend clocks [clock_source [[$inst findITerm CLK] getNet]]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == 15 ? "reg_clk" : "core_clk"}]
  if {$clocks ne $expected} {
    lappend faults "chain $chain holds flops of {$clocks}, not $expected alone"
  }
  lappend lengths $length
}
if {$flops == 0} {
  lappend faults "the block has no scan flop"
}
if {[dict size $on_chain] != $flops} {
  lappend faults "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain"
}
verdict scan $faults "$flops flops are SDFH with SE on the scan_en tree, on 16 chains of [join $lengths {, }] flops"

# Check the threshold voltage policy
set faults {}
set vt_counts [dict create R 0 L 0 SL 0]
set standard 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr standard
  dict incr vt_counts $vt
  if {[regexp {^(SDF|DFF|ICG)} $master_name] && $vt ne "R"} {
    lappend faults "[$inst getName] is a $master_name, not RVT"
  }
}
set slvt_pct [expr {100.0 * [dict get $vt_counts SL] / max($standard, 1)}]
if {$slvt_pct > $::env(TSO_SLVT_LIMIT_PCT)} {
  lappend faults [format "%.1f %% of cells are SLVT, over %s %%" $slvt_pct $::env(TSO_SLVT_LIMIT_PCT)]
}
verdict vt $faults [format "flops and clock gates RVT, %.1f %% SLVT of %d cells (limit %s %%)" $slvt_pct $standard \
  $::env(TSO_SLVT_LIMIT_PCT)]

# Check the cutter region
set faults {}
set region [$block findRegion cutter]
if {$region eq "NULL"} {
  lappend faults "the block has no cutter region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set group [$block findGroup cutter]
  set cutter_cells 0
  set cutter_area 0.0
  foreach inst [expr {$group eq "NULL" ? {} : [$group getInsts]}] {
    incr cutter_cells
    set cutter_area [expr {$cutter_area + [area_of [$inst getMaster]]}]
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      lappend faults "[$inst getName] lies outside the cutter region"
    }
  }
  if {!$cutter_cells} {
    lappend faults "the cutter group has no instance"
  }

  # Count the repair cells on the cutter's nets, which join no group and stand outside
  set outside 0
  foreach inst $cells {
    if {[string match u_cutter/* [$inst getName]] && [$inst getGroup] eq "NULL"} {
      incr outside
    }
  }
  set region_area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  set room [expr {$region_area * $::env(TSO_CUTTER_UTILIZATION) / 100.0 - $cutter_area}]
  set room_cells [expr {$cutter_cells ? int($room / ($cutter_area / $cutter_cells)) : 0}]
  if {$room_cells < $::env(TSO_CUTTER_SPARE)} {
    lappend faults "the region has room for $room_cells more instances, not $::env(TSO_CUTTER_SPARE)"
  }
}
if {[llength $faults]} {
  verdict cutter-region $faults ""
} else {
  verdict cutter-region $faults [format "%d cells in %.0f um2, %.1f %% used, room for %d more at %s %%, %d repair cells outside" \
    $cutter_cells $region_area [expr {100 * $cutter_area / $region_area}] $room_cells $::env(TSO_CUTTER_UTILIZATION) $outside]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
