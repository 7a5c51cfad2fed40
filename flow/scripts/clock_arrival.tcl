# Clock arrival at a pin

# Return the late arrival of a clock's rising edge at a pin in ps, or "" if that clock does not reach it.
# Only paths whose tag marks a propagated clock count, so data that passes a clock gate is left out.
proc tso_clock_arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\m$clock_name \\^ \\(clock prop" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

# Return the mean of a list, with its least and greatest value
proc tso_stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
