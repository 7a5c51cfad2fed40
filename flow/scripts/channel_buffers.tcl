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
