# Malawi-TSO synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the cutter's hierarchy
# The ECO finds the cutter's cells by their instance prefix, and placement fences them in their own region.
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach keep $::env(SYNTH_KEEP_MODULES) {
  set found 0
  foreach module $modules {
    if {$module eq $keep || [string match "${keep}\$*" $module]} {
      setattr -mod -set keep_hierarchy 1 $module
      incr found
    }
  }
  if {!$found} {
    error "synth: no module $keep to keep"
  }
}

# Elaborate, flatten the rest and map coarse logic
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# Name cells after the registers they drive
# Register names then match between revisions, which the ECO relies on.
yosys rename -wire
opt -purge

# Map latches and flops
# Flops come from the RVT library alone, whatever the other libraries offer.
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# Map logic at the slow corner
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
