# Template channel repair buffers

# Take the channel's own repair buffers into its region
# repair_design buffers the nets from the channel's cells to their many staging loads. Left outside the
# fence, those buffers were legalised in a pile along the channel's east edge (79 of them in one 10 um bin
# at 97% density), where the template's data nets already leave the channel. The channel itself is about
# a quarter full, so the buffers go inside it, beside their drivers.
set block [ord::get_db_block]
set channel [$block findRegion template_channel]
if {$channel eq "NULL"} {
  error "channel_buffers: no template_channel region"
}
set group [lindex [$channel getGroups] 0]

set moved 0
set frontier [$group getInsts]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        if {[$load isInputSignal] && [$buffer getGroup] eq "NULL" && [[$buffer getMaster] isCore]
            && [regexp {^(BUF|INV)} [[$buffer getMaster] getName]] && [regexp {^(place|rebuffer|split)} [$buffer getName]]} {
          $group addInst $buffer
          lappend next $buffer
          incr moved
        }
      }
    }
  }
  set frontier $next
}
puts "channel_buffers: $moved repair buffers joined the template channel"

# Take the buffers and hold cells on the template SRAM's own pin nets into the channel
# Hold repair puts delay cells between the read-data pins and the fetch register. Left outside the fence,
# they were placed beside the staging region's west edge, so each such net left the channel and came back
# into it, and the router left most of its markers there.
set template ""
foreach inst [$block getInsts] {
  if {[string match u_tmpl_ram*u_macro [$inst getName]]} {
    set template $inst
  }
}
if {$template eq ""} {
  error "channel_buffers: no template SRAM"
}
set joined 0
foreach iterm [$template getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
    continue
  }
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      if {$cell eq $template || [$cell getGroup] ne "NULL" || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        continue
      }
      $group addInst $cell
      incr joined
      foreach other [$cell getITerms] {
        if {$other ne $pin && ([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
puts "channel_buffers: $joined buffers and hold cells on the template SRAM's nets joined the template channel"
