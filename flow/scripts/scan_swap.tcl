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

# Tie the scan inputs low
# The chains are stitched later by location. Until then each SI gets its own tie cell, as any constant
# input does in this flow, which adds one cell for every flop.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm $tie_pin] connect $tie_net

# Swap every flop for the scan flop of its drive
# SDFH has the pins of DFFHQN plus SI and SE. The new instance takes the old name, so register names survive.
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
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $tie_net
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# Split the tie and connect supplies
# The power grid step repeats these connection rules.
set tie_lib [get_name [get_property [lindex [get_lib_cells [$tie_master getName]] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/[$tie_master getName]/$tie_pin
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
