# Clock branch balancing

source [file dirname [info script]]/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_cell $::env(TSO_PAD_BUFFER)

# Return the register clock pins below a clock net, through buffers; clock gates end the search
proc tso_registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^SDF} $master] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend found $pin
      }
    }
  }
  return $found
}

# Find the branches to balance
# The tree builder gives each tap one subtree for its registers and one for its clock gates. Each
# register subtree is one branch, padded at its first buffer, and each clock gate is one, padded at its
# clock pin. Padding a register subtree moves no clock gate, so the branches can be set apart.
proc tso_branches {block} {
  set branches {}
  foreach tap [$block getInsts] {
    if {![string match clock_tap_* [$tap getName]]} {
      continue
    }
    set tap_net [[$tap findITerm Y] getNet]
    set subtree ""
    foreach load [$tap_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match *_regs [[$output getNet] getName]]} {
        set subtree [$inst getName]
        dict set branches $subtree [list $load [$output getNet]]
      }
    }
    # A tap with few registers has no subtree of its own, and is then padded itself
    if {$subtree eq ""} {
      dict set branches [$tap getName] [list [$tap findITerm A] $tap_net]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set branches [$inst getName] [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
    }
  }
  return $branches
}

# Measure each branch's mean register arrival at the slow corner
proc tso_branch_means {branches} {
  estimate_parasitics -placement
  report_worst_slack -max
  set arrival {}
  foreach pin [sta::all_registers -clock_pins] {
    set time [tso_clock_arrival $pin core_clk]
    if {$time ne ""} {
      dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] $time
    }
  }
  set means {}
  dict for {name branch} $branches {
    lassign $branch input net
    set times {}
    foreach pin [tso_registers_below $net] {
      set inst_name [[$pin getInst] getName]
      if {[dict exists $arrival $inst_name]} {
        lappend times [dict get $arrival $inst_name]
      }
    }
    if {[llength $times]} {
      dict set means $name [lindex [tso_stats $times] 0]
    }
  }
  return $means
}

# Delay early branches with buffers in front of them
# The target is the branch mean at TSO_CLOCK_BALANCE_PCT of the branches, fixed in the first round, so
# that the few latest branches do not set the insertion of the whole tree. Those are reported, to be
# made earlier at their cause. The first round adds one buffer to each early branch, which gives the
# delay of a buffer there. The next three add as many as each branch's gap to the target needs, and a
# fifth only measures.
set branches [tso_branches $block]
set step ""
set pads 0
set target ""
for {set round 1} {$round <= 5} {incr round} {
  set means [tso_branch_means $branches]
  lassign [tso_stats [dict values $means]] mean earliest latest
  puts [format "clock_balance: round %d, %d branches, mean %.1f ps, earliest %.1f, latest %.1f" \
    $round [dict size $means] $mean $earliest $latest]
  if {$target eq ""} {
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int(floor(($::env(TSO_CLOCK_BALANCE_PCT) / 100.0) * ([llength $sorted] - 1)))}]]
    puts [format "clock_balance: target %.1f ps, the mean of the branch at %s%% of %d" $target \
      $::env(TSO_CLOCK_BALANCE_PCT) [llength $sorted]]
    foreach {name time} [lsort -stride 2 -index 1 -real -decreasing $means] {
      if {$time <= $target} {
        break
      }
      lassign [dict get $branches $name] input net
      lassign [[$input getInst] getLocation] x y
      puts [format "clock_balance: late branch %-56s %.1f ps, %d registers, root at %.1f %.1f um" $name $time \
        [llength [tso_registers_below $net]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set latest $target
  if {$round > 1 && $step eq ""} {
    set reductions {}
    dict for {name time} $means {
      if {[dict exists $padded $name]} {
        lappend reductions [expr {$time - [dict get $before $name]}]
      }
    }
    set step [expr {[llength $reductions] ? max(5.0, [lindex [tso_stats $reductions] 0]) : 15.0}]
    puts [format "clock_balance: one pad buffer adds %.1f ps" $step]
  }
  if {$round == 5} {
    break
  }
  set padded {}
  set before $means
  dict for {name time} $means {
    set gap [expr {$latest - $time}]
    set count [expr {$step eq "" ? ($gap > 10.0 ? 1 : 0) : int(round($gap / $step))}]
    set input [lindex [dict get $branches $name] 0]
    for {set index 0} {$index < $count} {incr index} {
      lassign [[$input getInst] getLocation] x y
      insert_buffer -buffer_cell $pad_cell -load_pins [sta::find_pin "[[$input getInst] getName]/[[$input getMTerm] getName]"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads
      incr pads
      dict set padded $name 1
    }
  }
  if {![dict size $padded]} {
    break
  }
}
puts "clock_balance: $pads pad buffers"
