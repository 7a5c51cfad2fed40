# Pin placement

source [file dirname [info script]]/columns.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set columns [tso_columns]
set die [$block getDieArea]

# Read the pin order
set stream [open $::env(TSO_PIN_ORDER)]
set header ""
set rows {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {$header eq ""} {
    set header $line
    continue
  }
  lappend rows [split $line ,]
}
close $stream
if {$header ne "edge,column,order,port"} {
  error "pin_place: $::env(TSO_PIN_ORDER) has the header '$header'"
}

# Match the order to the block's ports
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signal_ports [$bterm getName] 1
  }
}
set listed {}
foreach row $rows {
  lassign $row edge column order port
  if {![dict exists $signal_ports $port]} {
    error "pin_place: $port is in the pin order but not a port of $::env(DESIGN_NAME)"
  }
  if {[dict exists $listed $port]} {
    error "pin_place: $port is listed twice"
  }
  dict set listed $port 1
  dict lappend segments "$edge $column" [list $order $port]
}
foreach port [dict keys $signal_ports] {
  if {![dict exists $listed $port]} {
    error "pin_place: port $port is missing from the pin order"
  }
}

# Set the span of each segment
# North pins of a lane group stand above its lane logic, south pins below the whole group. The west edge
# keeps core_clk at mid-height with scan below and the register port above.
lassign [dict get $columns core] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2}]
set gap [expr {2 * $dbu}]
set spans [dict create \
  "west scan" [list [expr {$core_y0 + $gap}] [expr {$middle - $gap}]] \
  "west clock" [list $middle $middle] \
  "west register" [list [expr {$middle + $gap}] [expr {$core_y1 - $gap}]]]
lassign [dict get $columns centre] centre_x0 centre_x1
dict set spans "north centre" [list $centre_x0 $centre_x1]
set third [expr {($centre_x1 - $centre_x0) / 3}]
dict set spans "south centre" [list [expr {$centre_x0 + $third}] [expr {$centre_x1 - $third}]]
foreach group {0 1 2 3} {
  dict set spans "north lane$group" [dict get $columns logic$group]
  dict set spans "south lane$group" [dict get $columns lane$group]
}

# Place the pins on track
set layers {north M5 south M5 west M4}
set placed 0
dict for {segment members} $segments {
  lassign $segment edge column
  if {![dict exists $spans $segment]} {
    error "pin_place: no span for the $column column on the $edge edge"
  }
  lassign [dict get $spans $segment] start end
  set layer [$tech findLayer [dict get $layers $edge]]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length 0.192
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  set index 0
  foreach member $members {
    set port [lindex $member 1]
    set along [expr {$start + ($end - $start) * ($index + 0.5) / $count}]
    set along [expr {$origin + round(($along - $origin) / double($step)) * $step}]
    switch $edge {
      north {
        set location [list [expr {$along / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $length]
      }
      south {
        set location [list [expr {$along / double($dbu)}] [expr {[$die yMin] / double($dbu)}]]
        set size [list $width $length]
      }
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] [expr {$along / double($dbu)}]]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
    incr placed
  }
  puts "Pins: $count on the $edge edge, $column column"
}
puts "Pins: $placed placed from $::env(TSO_PIN_ORDER)"
