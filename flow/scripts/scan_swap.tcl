# Scan flop swap

source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_swap: port scan_en is missing or drives no net"
}
set scan_en [$scan_en_port getNet]

# Swap every flop for the scan flop of its drive
# SDFH has the pins of DFFHQN plus SI and SE. The new instance takes the old name and module, so register
# names and the cutter's hierarchy survive. Until the chains are stitched after global placement, each SI
# loops back from its own QN. That keeps every SI a timed endpoint without a tie cell for each flop, and
# gives each QN the one SI load that the chain will give it.
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-4])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name NULL 0 $module]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_QN"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# Connect supplies
# The power grid step repeats these connection rules.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Report the swap
set total 0
dict for {kind count} $swapped {
  puts "Scan swap: $count $kind"
  incr total $count
}
puts "Scan swap: $total flops swapped, SE on [$scan_en getName]"

# Refuse any flop left without scan
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] sequential cells have no scan: [lrange $plain 0 9]"
}

# Check the constraints on the scan netlist
tso_check_constrained
