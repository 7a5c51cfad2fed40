# Global routing preparation

# Derate M6 less than the other upper layers
# M6 serves no cell or macro pin, and over the SRAM columns, where the block runs short of tracks, its
# wires cross 17 to 50 um without a via. Its straps are already blockages, so routing keeps only 5% of
# its tracks for the vias to M5 and M7. Placement keeps the 15% that the floorplan stage sets for M4 to
# M7, so that it spreads cells for the tighter estimate.
set_global_routing_layer_adjustment M6 0.05

# Keep the non-default rule on the trunk alone
# The tree builder gives the root nets of each leaf tree a wide-spacing rule of its own. Those roots run
# through the columns that are short of tracks, where global routing would otherwise drop the rules one
# net at a time and start its iterations again.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt_prepare: took the non-default rule off $cleared leaf tree nets"

# Let every pass of the stage finish with overflow
# Global routing leaves a little overflow over the payload SRAM column west of the centre, where only M6
# crosses the SRAM and the south band carries the rest. The stage's first pass takes GLOBAL_ROUTE_ARGS
# with -allow_congestion, but its later incremental passes get no such option and stop on the same
# overflow, so they get it here. Detailed routing then resolves what is left, and its DRC count judges it.
if {$::env(TSO_GRT_ALLOW_CONGESTION)} {
  rename global_route tso_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    tso_global_route {*}$args
  }
}
