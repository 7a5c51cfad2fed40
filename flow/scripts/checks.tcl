# Flow checks

# Read an SDC and fail on any object query that matches nothing.
# Each pattern is tried alone, so one missing name in a list is found too. A query with -quiet or
# -of_objects is left alone.
proc tso_check_sdc {sdc_file} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  set ::tso_sdc_misses {}
  foreach getter $getters {
    foreach space {:: ::sta::} {
      if {[info commands ${space}$getter] eq ""} {
        continue
      }
      rename ${space}$getter ${space}tso_plain_$getter
      proc ${space}$getter {args} [string map [list GETTER $getter SPACE $space] {
        tso_note_misses SPACEtso_plain_GETTER GETTER $args
        return [SPACEtso_plain_GETTER {*}$args]
      }]
    }
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach getter $getters {
    foreach space {:: ::sta::} {
      if {[info commands ${space}tso_plain_$getter] ne ""} {
        rename ${space}$getter ""
        rename ${space}tso_plain_$getter ${space}$getter
      }
    }
  }
  if {$failed} {
    error "tso_check_sdc: $sdc_file did not read: $message"
  }
  if {[llength $::tso_sdc_misses]} {
    foreach miss $::tso_sdc_misses {
      puts "Error: $sdc_file: $miss matches nothing"
    }
    error "tso_check_sdc: [llength $::tso_sdc_misses] object queries in $sdc_file match nothing"
  }
  puts "Constraints: every object query in $sdc_file matches"
}

proc tso_note_misses {plain getter arguments} {
  set flags {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -quiet - -of_objects {
        return
      }
      -regexp - -nocase - -hierarchical - -hier {
        lappend flags $word
      }
      -filter - -hsc {
        lappend flags $word [lindex $arguments [incr i]]
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  foreach pattern $patterns {
    if {![llength [$plain -quiet {*}$flags $pattern]]} {
      lappend ::tso_sdc_misses [join [list $getter {*}$flags $pattern]]
    }
  }
}

# Fail when an endpoint has no timing constraint or a register no clock. Loops are reported only.
proc tso_check_constrained {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
  }
  puts $report
  if {[regexp {(\d+) unconstrained endpoint} $report -> count] && $count > 0} {
    error "tso_check_constrained: $count unconstrained endpoints"
  }
  if {[regexp {(\d+) unclocked register} $report -> count] && $count > 0} {
    error "tso_check_constrained: $count unclocked register pins"
  }
  puts "Constraints: no unconstrained endpoint"
}

# Fail on a macro that is unplaced, off the manufacturing grid or the row sites, outside the core or
# overlapping another.
proc tso_check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_x [$core xMin]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name at ($x0 $y0) is off the manufacturing grid"
    }
    if {($x0 - $row_x) % $site_width} {
      lappend faults "$name at x $x0 is off the row sites"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name ($x0 $y0 $x1 $y1) lies outside the core"
    }
    foreach {other other_box} $boxes {
      lassign $other_box a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
  }
  if {![llength $boxes]} {
    lappend faults "the block has no macro"
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "Error: $fault"
    }
    error "tso_check_macros: [llength $faults] macro faults"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Fail on a supply pin on no net or on a net of the other kind, and on a grid that check_power_grid refuses.
# Before placement, pass floorplanning to leave unplaced cells out of the grid check.
proc tso_check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "Error: $fault"
  }
  if {[llength $faults]} {
    error "tso_check_supplies: [llength $faults] of $pins supply pins are not connected to their supply"
  }

  # Check each grid
  # The platform gives M8 and M9 no resistance, which the grid analysis needs.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set options [expr {$stage eq "floorplanning" ? "-floorplanning" : ""}]
    if {![check_power_grid -net [$net getName] {*}$options]} {
      error "tso_check_supplies: [$net getName] fails check_power_grid"
    }
  }
  puts "Supplies: $pins supply pins connected, every grid passes check_power_grid"
}
