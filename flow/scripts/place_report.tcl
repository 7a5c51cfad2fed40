# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file dirname [info script]]/columns.tcl
set out $::env(REPORTS_DIR)/place_report
file mkdir $out
estimate_parasitics -placement

# Report slack at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  puts [format "Timing %-5s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %8.1f ps" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -scenes slow \
  -fields {slew capacitance input_pin fanout} -digits 1 > $out/worst_paths_slow.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -scenes fast \
  -digits 1 > $out/worst_hold_fast.txt
puts "Timing: worst paths in $out"

# Group failing endpoints by unit
# A unit is the first level of the instance name. Ports count as their own unit.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
  }
  set path [split [regsub {/[^/]+$} [get_full_name $pin] {}] ./]
  return [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
}
set groups {}
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 0.0]
  }
  lassign [dict get $groups $key] count worst total
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set report [open $out/failing_by_unit.txt w]
set line [format "%-56s %9s %10s %12s" "start unit -> end unit" endpoints "WNS (ps)" "TNS (ps)"]
puts $report $line
puts "Timing: $line"
foreach key [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 2] < [lindex [dict get $groups $b] 2] ? -1 : 1}
  }}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst total
  set line [format "%-56s %9d %10.1f %12.1f" $key $count $worst $total]
  puts $report $line
  puts "Timing: $line"
}
close $report
puts "Timing: [llength $paths] failing endpoints at the slow corner"

# Estimate routing
# Overflow repair is cut to a few iterations, since the estimate only has to show where tracks run short.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations $::env(TSO_REPORT_GRT_ITERATIONS) \
  -congestion_report_file $out/congestion.rpt
write_guides $out/route.guide

# Count wires across each SRAM column
# Each guide box on a horizontal layer that spans a column's centre line is one wire across it, counted
# over the SRAMs and in the south band below them, against the tracks of that layer in that height. Over
# an SRAM only M6 is free, because the macro obstructs M1 to M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set columns [tso_columns]
lassign [dict get $columns band] band_y0 band_y1
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set cuts [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
set layers {M2 M4 M6}
set usage {}
set stream [open $out/route.guide]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  if {$layer ni $layers} {
    continue
  }
  dict for {name cut} $cuts {
    lassign $cut x macro_y0 macro_y1
    if {$x0 < $x && $x1 > $x} {
      set place [expr {($y0 + $y1) / 2 >= $macro_y0 ? "over" : "band"}]
      dict incr usage "$name $place $layer"
    }
  }
}
close $stream
set report [open $out/sram_columns.txt w]
set line [format "%-28s %-5s %6s %6s %6s %6s %6s %6s" column where M2 tracks M4 tracks M6 tracks]
puts $report $line
puts "Routing: $line"
foreach name [lsort [dict keys $cuts]] {
  lassign [dict get $cuts $name] x macro_y0 macro_y1
  foreach place {over band} {
    set fields {}
    foreach layer $layers {
      set y0 [expr {$place eq "over" ? $macro_y0 : $core_y0}]
      set y1 [expr {$place eq "over" ? $macro_y1 : $macro_y0}]
      set tracks 0
      if {$place eq "band" || $layer eq "M6"} {
        foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
          if {$y >= $y0 && $y < $y1} {
            incr tracks
          }
        }
      }
      set used [expr {[dict exists $usage "$name $place $layer"] ? [dict get $usage "$name $place $layer"] : 0}]
      lappend fields $used $tracks
    }
    set line [format "%-28s %-5s %6d %6d %6d %6d %6d %6d" [regsub {[./]u_macro$} $name {}] $place {*}$fields]
    puts $report $line
    puts "Routing: $line"
  }
}
close $report
