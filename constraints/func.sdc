# Malawi-TSO functional mode
set tso_mode func

# Find the shared files
# The flow sources a copy of this file from its results folder, so it names the folder in TSO_CONSTRAINTS_DIR.
if {[info exists ::env(TSO_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(TSO_CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}
source $constraints_dir/clocks.sdc

# Hold scan off
# scan_en is 0 in functional use, which also holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
