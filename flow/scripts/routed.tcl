# Routing state

# Count the signal nets without routing
# Nets that reach no instance pin are left out. Returns the count without routing and the count of all.
proc tso_unrouted_nets {block} {
  set signal_nets 0
  set unrouted_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted_nets
    }
  }
  return [list $unrouted_nets $signal_nets]
}
