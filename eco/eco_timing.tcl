# Malawi-TSO ECO cut-loop timing
# Run in openroad with TSO_ECO_TIMING_ODB and TSO_ECO_TIMING_MODE (func or shift): the worst setup paths into the
# cutter's registers at SS and the worst hold paths at FF, on placement parasitics, as the ECO stage measures them.

define_corners slow fast
foreach lib [lsort -unique $::env(SLOW_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [lsort -unique $::env(FAST_LIB_FILES)] {
  read_liberty -corner fast $lib
}
read_db $::env(TSO_ECO_TIMING_ODB)
set mode $::env(TSO_ECO_TIMING_MODE)
set ::env(TSO_CONSTRAINTS_DIR) $::env(TSO_ROOT)/constraints
read_sdc $::env(TSO_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst paths into the cutter
set pins {}
foreach pin [all_registers -data_pins] {
  if {[string match u_cutter/* [get_full_name $pin]]} {
    lappend pins $pin
  }
}
puts "eco: timing of $::env(TSO_ECO_TIMING_ODB) in $mode"
report_checks -to $pins -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -to $pins -path_delay min -corner fast -group_path_count 2 -fields {fanout cap slew} -digits 1
