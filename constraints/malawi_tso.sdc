# Malawi-TSO flow constraints
# Functional timing with scan_en left free, so that placement and repair also see the shift paths.
set tso_mode flow

# Find the shared files
# The flow sources a copy of this file from its results folder, so it names the folder in TSO_CONSTRAINTS_DIR.
if {[info exists ::env(TSO_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(TSO_CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}
source $constraints_dir/clocks.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc

# Constrain the scan enable
# It is static in functional use and changes only between shift and capture, where sign-off holds it by case
# analysis in each mode. Here it gets the whole core_clk cycle for its buffer tree to every scan flop.
set_input_delay {*}$core_ref -max 0 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
