# Clock trunk and taps

source [file dirname [info script]]/columns.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
lassign [dict get $columns band] band_y0 band_y1
set trunk_master [$db findMaster $::env(TSO_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  error "clock_trunk: no cell $::env(TSO_TRUNK_BUFFER)"
}

# Find the register clock net
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_trunk: port core_clk drives no net"
}
set root [$port getNet]

# Sort the sinks by column
# Each register clock pin and clock gate on the root net joins the tap of the column that holds it.
set names {west lane0 lane1 centre lane2 lane3}
set spans {}
foreach name $names {
  lassign [dict get $columns $name] x0 x1
  dict set spans $name [list $x0 $x1]
}
set sinks {}
foreach pin [$root getITerms] {
  lassign [[$pin getInst] getLocation] x y
  set column [lindex $names end]
  foreach name $names {
    lassign [dict get $spans $name] x0 x1
    if {$x < $x1} {
      set column $name
      break
    }
  }
  dict lappend sinks $column $pin
}

# Place the trunk along the south band and one tap at the centre of each column's sinks
# The trunk buffers stand in a line at mid-band, one below each column, each driving the next and its
# column's tap, so that the trunk runs east from the clock pin on the west edge.
set band_y [expr {($band_y0 + $band_y1) / 2}]
set previous $root
set tap_nets {}
foreach name $names {
  if {![dict exists $sinks $name]} {
    continue
  }
  lassign [dict get $spans $name] x0 x1
  set trunk [odb::dbInst_create $block $trunk_master clock_trunk_$name]
  $trunk setLocation [expr {($x0 + $x1) / 2}] $band_y
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $previous
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$name]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net

  set sum_x 0
  set sum_y 0
  foreach pin [dict get $sinks $name] {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $sinks $name]]
  set tap [odb::dbInst_create $block $trunk_master clock_tap_$name]
  $tap setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $trunk_net
  set tap_net [odb::dbNet_create $block clock_tap_net_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  foreach pin [dict get $sinks $name] {
    $pin disconnect
    $pin connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "clock_trunk: tap %-6s %5d sinks at %.1f %.1f um" $name $count \
    [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  set previous $trunk_net
}

# Keep the trunk on wide, widely spaced wires
create_ndr -name clock_trunk -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# List the nets that get leaf trees
# The tree builder builds trees only on listed nets, so the gated branches and the register clock's net
# are listed beside the taps.
set leaf_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets [$gated getName]
    }
  }
}
lappend leaf_nets [[[$block findBTerm reg_clk] getNet] getName]
# The names go to the tree builder as one string, which it splits at spaces, because a Tcl list would
# put braces around the names that hold escaped brackets.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $leaf_nets " "]]
puts "clock_trunk: [llength $tap_nets] taps, [llength $leaf_nets] nets for leaf trees"
