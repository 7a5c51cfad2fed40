# Malawi-TSO ECO cut-loop timing
# Run in openroad with TSO_ECO_TIMING_ODB: the worst setup path into the cutter's registers at SS, on placement
# parasitics, as the ECO stage measures it.

define_corners slow
foreach lib [lsort -unique $::env(SLOW_LIB_FILES)] {
  read_liberty -corner slow $lib
}
read_db $::env(TSO_ECO_TIMING_ODB)
set ::env(TSO_CONSTRAINTS_DIR) $::env(TSO_ROOT)/constraints
read_sdc $::env(TSO_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst path into the cutter
set pins {}
foreach pin [all_registers -data_pins] {
  if {[string match u_cutter/* [get_full_name $pin]]} {
    lappend pins $pin
  }
}
puts "eco: timing of $::env(TSO_ECO_TIMING_ODB)"
report_checks -to $pins -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
