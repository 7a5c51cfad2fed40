# Malawi-TSO scan shift mode
set tso_mode shift

# Find the shared files
# The flow sources a copy of this file from its results folder, so it names the folder in TSO_CONSTRAINTS_DIR.
if {[info exists ::env(TSO_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(TSO_CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}
source $constraints_dir/clocks.sdc

# Hold scan on
# scan_en is 1 while shifting, which opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
