# Macro placement

source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1

# Find the SRAMs
set payload {}
set template {}
set ident {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {u_buf_b([01])_g([0-3])[./]u_macro$} $name -> bank group]} {
    dict set payload $bank,$group $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_tmpl_ram[./]u_macro$} $name]} {
    lappend template $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_ident_ram[./]u_macro$} $name]} {
    lappend ident $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro_place: no place for $name ($master)"
  }
}
if {[dict size $payload] != 8 || [llength $template] != 1 || [llength $ident] != 1} {
  error "macro_place: found [dict size $payload] payload, [llength $template] template and\
    [llength $ident] ident SRAMs, expected 8, 1 and 1"
}

# Place the SRAMs flush north
# In R0 the pins are on the west edge. Bank 0 is mirrored so that each lane group's pair faces inward,
# and the template SRAM is mirrored to face the ident SRAM across the centre column.
proc tso_place_north {inst x orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {[[$block getCoreArea] yMax] - [[$inst getMaster] getHeight]}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "macro_place: [$inst getName] went to [$box xMin] [$box yMin] instead of $x $y"
  }
  $inst setPlacementStatus FIRM
  puts [format "Macro: %-32s %-4s at %.3f %.3f" [$inst getName] $orientation [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
foreach group {0 1 2 3} {
  tso_place_north [dict get $payload 0,$group] [dict get $columns b0_$group] MY
  tso_place_north [dict get $payload 1,$group] [dict get $columns b1_$group] R0
}
tso_place_north $template [dict get $columns template] MY
tso_place_north $ident [dict get $columns ident] R0

tso_check_macros
