# Cell and clock measurements
# Run in openroad with TSO_MEASURE_ODB, TSO_MEASURE_CORNER (slow or fast), TSO_MEASURE_REPORT and, for a
# routed database, TSO_MEASURE_SPEF. One corner is loaded a session, so that no delay of the other mixes in.

source [file dirname [info script]]/columns.tcl
source [file dirname [info script]]/clock_arrival.tcl

set corner $::env(TSO_MEASURE_CORNER)
set report_file $::env(TSO_MEASURE_REPORT)
set slvt_limit $::env(TSO_SLVT_LIMIT_PCT)
set tap_skew_limit $::env(TSO_TAP_SKEW_LIMIT)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# Report one line and keep it
proc tso_say {line} {
  global report
  puts "measure: $line"
  puts $report $line
}

# Read the corner's libraries
set tag [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/*_{RVT,LVT,SLVT}_${tag}_*.lib*]] {
  if {![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(TSO_MEASURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]
tso_say "database $::env(TSO_MEASURE_ODB), corner $corner"

# Count cells by threshold voltage
# Fill, decap and tap cells are physical only and count neither as cells nor as SLVT.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "measure: the database holds no standard cells"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
tso_say [format "cells %d, SLVT %d (%.1f%%, limit %s%%)" $cells $slvt $slvt_pct $slvt_limit]
tso_say [format "utilisation with macros %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
if {$slvt_pct > $slvt_limit} {
  lappend failures "slvt: [format %.1f $slvt_pct]% of cells are SLVT"
}

# Time the clock tree at this corner
set ::env(TSO_CONSTRAINTS_DIR) $::env(TSO_ROOT)/constraints
set ::clock_tree_built 1
read_sdc $::env(TSO_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TSO_MEASURE_SPEF)] && $::env(TSO_MEASURE_SPEF) ne ""} {
  read_spef $::env(TSO_MEASURE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Collect the arrival at every register of core_clk, by column
# The clock gates themselves are not sinks; the registers behind them are.
set columns [tso_columns]
set names {west lane0 lane1 centre lane2 lane3}
set arrivals {}
set by_column {}
foreach pin [sta::all_registers -clock_pins] {
  set time [tso_clock_arrival $pin core_clk]
  if {$time eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set column ""
  foreach name $names {
    lassign [dict get $columns $name] x0 x1
    if {$x >= $x0 && $x < $x1} {
      set column $name
    }
  }
  if {$column eq ""} {
    set column [expr {$x < [lindex [dict get $columns lane0] 0] ? "west" : "lane3"}]
  }
  dict set arrivals [$inst getName] $time
  dict lappend by_column $column $time
}
if {[dict size $arrivals] == 0} {
  error "measure: core_clk reaches no register as a propagated clock; the tree is missing"
}

# Summarise insertion and skew
lassign [tso_stats [dict values $arrivals]] mean low high
tso_say [format "core_clk registers %d: insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
  [dict size $arrivals] $mean $low $high [expr {$high - $low}]]
set column_means {}
foreach name $names {
  if {![dict exists $by_column $name]} {
    continue
  }
  lassign [tso_stats [dict get $by_column $name]] column_mean column_low column_high
  lappend column_means $column_mean
  tso_say [format "  column %-6s %5d registers: mean %.1f ps, min %.1f, max %.1f" $name \
    [llength [dict get $by_column $name]] $column_mean $column_low $column_high]
}
set tap_skew [expr {[tcl::mathfunc::max {*}$column_means] - [tcl::mathfunc::min {*}$column_means]}]
tso_say [format "skew between column means %.1f ps (limit %s ps)" $tap_skew $tap_skew_limit]
if {$tap_skew > $tap_skew_limit} {
  lappend failures "skew: column means spread over [format %.1f $tap_skew] ps"
}

# Measure the port registers around the mean arrival
# These are the registers that the port budgets count from, so their spread moves every budget. They are
# found through the netlist, forward from each input and back from each output, across buffers and
# logic, up to a few cells deep.
proc tso_port_registers {block depth} {
  set found {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in {core_clk reg_clk}} {
      continue
    }
    set frontier [list $net]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
      set next {}
      foreach current $frontier {
        foreach pin [$current getITerms] {
          set inst [$pin getInst]
          set input [expr {[$port getIoType] eq "INPUT"}]
          if {$input != [$pin isInputSignal]} {
            continue
          }
          if {[regexp {^SDF} [[$inst getMaster] getName]]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [$other isInputSignal] == $input} {
              continue
            }
            if {[[$other getNet] getSigType] ni {POWER GROUND}} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $found]
}

set spread 0.0
set counted 0
foreach name [tso_port_registers $block 4] {
  if {![dict exists $arrivals $name]} {
    continue
  }
  set offset [expr {abs([dict get $arrivals $name] - $mean)}]
  set spread [expr {max($spread, $offset)}]
  incr counted
}
tso_say [format "port registers %d: farthest %.1f ps from the mean arrival" $counted $spread]

# Report the verdict
foreach failure $failures {
  tso_say "FAIL $failure"
}
if {[llength $failures]} {
  close $report
  error "measure: [llength $failures] target(s) missed"
}
tso_say "PASS every measured target"
close $report
