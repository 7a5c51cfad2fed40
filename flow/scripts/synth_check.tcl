# Synthesis check

source [file dirname [info script]]/checks.tcl

tso_check_sdc $::env(TSO_FLOW_SDC)

# Give sign-off the netlist under the name it reads
file copy -force $::env(RESULTS_DIR)/1_2_yosys.v $::env(RESULTS_DIR)/1_synth.v

# Count cells by kind and threshold voltage, and flops by unit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 area 0.0 flop_area 0.0]
set vt_counts [dict create R 0 L 0 SL 0]
set units {}
set flop_vts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
  dict incr vt_counts $vt
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
    dict set counts flop_area [expr {[dict get $counts flop_area] + $area}]
    dict incr flop_vts $vt
    set path [split [$inst getName] ./]
    dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}

# Report the counts
set cells [dict get $counts cells]
set slvt_pct [expr {100.0 * [dict get $vt_counts SL] / max($cells, 1)}]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
set lines [list \
  [format "cells        %d" $cells] \
  [format "flops        %d (%.1f um2)" [dict get $counts flops] [dict get $counts flop_area]] \
  [format "clock gates  %d" [dict get $counts clock_gates]] \
  [format "macros       %d" [dict get $counts macros]] \
  [format "cell area    %.1f um2" [dict get $counts area]] \
  [format "Vt           RVT %d, LVT %d, SLVT %d (%.1f %% SLVT, limit %s %%)" [dict get $vt_counts R] \
    [dict get $vt_counts L] [dict get $vt_counts SL] $slvt_pct $::env(TSO_SLVT_LIMIT_PCT)]]
foreach unit [lsort [dict keys $units]] {
  lappend lines [format "flops in     %-24s %d" $unit [dict get $units $unit]]
}
foreach line $lines {
  puts "Synthesis: $line"
  puts $report $line
}
close $report

# Hold the Vt policy
if {[dict keys $flop_vts] ne "R"} {
  error "synth_check: flops must be RVT, found $flop_vts"
}
if {$slvt_pct > $::env(TSO_SLVT_LIMIT_PCT)} {
  error "synth_check: [format %.1f $slvt_pct] % of cells are SLVT, over the limit of $::env(TSO_SLVT_LIMIT_PCT) %"
}
