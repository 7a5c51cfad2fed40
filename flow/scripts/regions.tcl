# Placement region helpers

# Return the gates on paths from the source cells to the sink cells, walking through gates only.
proc tso_path_gates {sources sinks} {
  set forward [dict create]
  set frontier $sources
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {[$load isInputSignal] && [tso_is_gate $gate] && ![dict exists $forward [$gate getName]]} {
            dict set forward [$gate getName] $gate
            lappend next $gate
          }
        }
      }
    }
    set frontier $next
  }

  set gates [dict create]
  set frontier $sinks
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set gate [$driver getInst]
          set name [$gate getName]
          if {[$driver isOutputSignal] && [dict exists $forward $name] && ![dict exists $gates $name]} {
            dict set gates $name $gate
            lappend next $gate
          }
        }
      }
    }
    set frontier $next
  }
  return $gates
}

proc tso_is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] && [$inst getGroup] eq "NULL"}
}

proc tso_cell_area {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Fence the members in a list of boxes, and report the region
proc tso_fence {name type members gates boxes limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area [tso_cell_area $members]
  set region_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  }
  set utilization [expr {100.0 * $cell_area / $region_area}]
  if {$utilization > $limit} {
    error [format "%s region: %.1f um2 of cells in %.1f um2 is %.1f %%, above %s %%" $name $cell_area \
      $region_area $utilization $limit]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  dict for {member inst} $members {
    $group addInst $inst
  }
  set report [open $::env(REPORTS_DIR)/2_${name}_region.txt w]
  foreach line [list \
    [format "%s cells %d, %d of them gates, %.1f um2" $name [dict size $members] $gates $cell_area] \
    [format "region %s, %d boxes, %.1f um2" [string tolower $type] [llength $boxes] $region_area] \
    [format "utilisation %.1f %%" $utilization]] {
    puts "Region: $line"
    puts $report $line
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set line [format "box %.3f %.3f %.3f %.3f um (%.1f x %.1f um)" [expr {$x0 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    puts "Region: $line"
    puts $report $line
  }
  close $report
}
