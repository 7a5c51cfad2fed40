# Static drop estimate before routing
# Run in openroad with TSO_IR_ODB, TSO_IR_POWER (an instance power table of an earlier sign-off run:
# instance, cell, then total watts in the last column), TSO_IR_LIMIT_PCT and TSO_IR_REPORT. Sign-off's ir check takes its
# power from an extracted, routed database, so a placed grid is judged here first, fed over the block's
# supply pins as sign-off feeds it. Macros take the specification's figures, and a cell that the table
# does not hold takes the table's mean cell power. No Liberty is read, so no other power is added.

read_db $::env(TSO_IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(TSO_IR_REPORT) w]

# Set the kit's sheet and cut resistances
# These are ohms a square and a cut. The platform gives M8 and M9 none.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Read the cell power table
set table [open $::env(TSO_IR_POWER)]
gets $table
set watts [dict create]
set sum 0.0
set count 0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[string match fakeram* [lindex $fields 1]]} {
    continue
  }
  dict set watts [lindex $fields 0] [lindex $fields end]
  set sum [expr {$sum + [lindex $fields end]}]
  incr count
}
close $table
set mean [expr {$sum / $count}]

# Put power on every instance
set macro_watts {fakeram_256x128 0.003 fakeram7_64x256 0.002 fakeram_256x64 0.002}
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $macro_watts $master]} {
    set power [dict get $macro_watts $master]
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    incr matched
  } else {
    set power $mean
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
set line [format "power %.2f mW on the grid, %d cells matched in the table, the rest at %.3g W" \
  [expr {$total * 1e3}] $matched $mean]
puts "ir_estimate: $line"
puts $report $line

# Analyse each rail
set failures {}
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {[catch {analyze_power_grid -net $net -voltage_file $::env(TSO_IR_REPORT).$net.csv} message]} {
    puts "FAIL ir_estimate: $net could not be solved: $message"
    exit 1
  }
  set worst 0.0
  set where ""
  set file [open $::env(TSO_IR_REPORT).$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst_name pin layer x y volts
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst_name at $x $y"
    }
  }
  close $file
  set line [format "%s worst drop %.2f mV (%.2f%% of 0.7 V) at %s" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / 0.7}] $where]
  puts "ir_estimate: $line"
  puts $report $line
  if {100.0 * $worst / 0.7 > $::env(TSO_IR_LIMIT_PCT)} {
    lappend failures $net
  }
}
close $report
if {[llength $failures]} {
  puts "FAIL ir_estimate: [join $failures {, }] above $::env(TSO_IR_LIMIT_PCT)% of 0.7 V"
  exit 1
}
puts "PASS ir_estimate: both rails within $::env(TSO_IR_LIMIT_PCT)% of 0.7 V"
