# Routing state

# Count the signal nets without routing
# A net with fewer than two pins, such as an unused output, needs no routing and is left out. Returns the
# count without routing and the count of all.
proc tso_unrouted_nets {block} {
  set signal_nets 0
  set unrouted_nets 0
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {POWER GROUND} || $pins < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted_nets
    }
  }
  return [list $unrouted_nets $signal_nets]
}
