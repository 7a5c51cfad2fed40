# Region repair buffers

# Take each repair cell into the fenced region that holds all of its loads
# Repair places its buffers and clones outside every group, and a fence is exclusive, so legalisation moved
# those of a fenced region's own nets out of it, along the rows to the nearest free sites. With the
# displacement limit that the centre SRAMs need, a buffer of the descriptor entries' load enable stood in
# lane group 3 and one of the cutter's in lane group 0, and their nets ran the length of the strip and back.
# A cell whose loads lie in more than one region, or outside them, stays free.
set block [ord::get_db_block]

proc tso_repair_cell {inst} {
  expr {[$inst getGroup] eq "NULL" && [[$inst getMaster] isCore]
        && [regexp {(^|/)(place|rebuffer|wire|split|clone|hold)[0-9]+$} [$inst getName]]}
}

# Return the one group that holds every load behind a repair cell, or an empty string
proc tso_load_group {inst} {
  upvar #0 tso_load_groups known
  set name [$inst getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set known($name) ""
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[tso_repair_cell $cell]} {
        set group [tso_load_group $cell]
      } elseif {[$cell getGroup] ne "NULL"} {
        set group [[$cell getGroup] getName]
      } else {
        set group ""
      }
      if {$group eq "" || ($found ne "" && $group ne $found)} {
        return ""
      }
      set found $group
    }
  }
  set known($name) $found
  return $found
}

array unset tso_load_groups
set joined [dict create]
foreach inst [$block getInsts] {
  if {![tso_repair_cell $inst]} {
    continue
  }
  set name [tso_load_group $inst]
  if {$name ne ""} {
    [$block findGroup $name] addInst $inst
    dict incr joined $name
  }
}
array unset tso_load_groups

set total 0
dict for {name count} $joined {
  puts "region_buffers: $count repair cells joined $name"
  incr total $count
}
puts "region_buffers: $total repair cells joined the regions of their loads"
