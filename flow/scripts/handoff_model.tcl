# Timing model at one corner

source [file dirname [info script]]/handoff_session.tcl

set corner $::env(TSO_HANDOFF_CORNER)
set odb_file $::env(TSO_HANDOFF_ODB)
set spef_file $::env(TSO_HANDOFF_SPEF)
set design $::env(DESIGN_NAME)
set model_file $::env(TSO_HANDOFF_DIR)/${design}_$corner.lib

# Read the corner's libraries
# Only this corner's libraries are read, because with several corners loaded the fast model takes the slow
# clock-to-output delays.
tso_handoff_libraries $corner

read_db $odb_file
set block [ord::get_db_block]
puts "handoff: read $odb_file"

# Read the constraints
# This copy of the database's SDC has no set_driving_cell or set_load. The model would otherwise count the
# clock port's driver into every arc.
read_sdc $::env(TSO_HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Annotate the parasitics
tso_handoff_parasitics $block $odb_file $spef_file
report_worst_slack -max
report_worst_slack -min

# Report the clock insertion for the chip's tree
# The sign-off command's helper gives the mean arrival at the registers, midway between early and late.
source /opt/signoff/sdc.tcl
foreach clock {core_clk reg_clk} {
  puts [format "handoff: %s mean arrival at the registers %.1f ps at the %s corner" $clock \
    [mean_clock_arrival $clock] $corner]
}

# Write the model
# Source latency belongs to the chip's clock tree, so none is counted into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file

# Turn the supply ports into supply pins
# The tool writes VDD and VSS as plain inputs without timing, which the chip would have to drive. They are
# rewritten as supply pins at the library's nominal voltage.
set stream [open $model_file]
set model [read $stream]
close $stream
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> voltage]} {
  error "handoff: $model_file gives no nominal voltage"
}
set voltage_maps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER"} {
    set type primary_power
    set level $voltage
  } elseif {[$bterm getSigType] eq "GROUND"} {
    set type primary_ground
    set level 0
  } else {
    continue
  }
  set name [$bterm getName]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pin_pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_pin "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub $pin_pattern $model $pg_pin model] != 1} {
    error "handoff: $model_file has no plain pin $name to turn into a supply pin"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1$voltage_maps" model
set stream [open $model_file w]
puts -nonewline $stream $model
close $stream
puts "handoff: wrote $model_file"
