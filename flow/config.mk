# Malawi-TSO flow settings

export DESIGN_NAME     = malawi_tso
export DESIGN_NICKNAME = malawi_tso
export PLATFORM        = asap7

export TSO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_VARIANT ?= base

# Design
export VERILOG_FILES       = $(sort $(wildcard $(TSO_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang

# Every array in the RTL is a register file. Some are written through a clock gate per word, which the
# memory mapper refuses, so no array is inferred as a memory.
export SYNTH_SLANG_ARGS    = --no-implicit-memories
export SDC_FILE            = $(TSO_ROOT)/constraints/malawi_tso.sdc
export TSO_CONSTRAINTS_DIR = $(TSO_ROOT)/constraints
export TSO_FLOW_SDC        = $(SDC_FILE)

# The SDC names its period through a variable, which ORFS cannot parse for ABC.
export ABC_CLOCK_PERIOD_IN_PS = 1000

TSO_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(TSO_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TSO_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# Flops come from the RVT library alone. The first Vt named also gives the clock buffers.
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT
export DFF_LIB_FILE            = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SYNTH_SCRIPT            = $(TSO_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_KEEP_MODULES      = tso_cutter
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export TSO_SLVT_LIMIT_PCT      = 28
export POST_SYNTH_TCL          = $(TSO_ROOT)/flow/scripts/synth_check.tcl

# Floorplan
# The outline was fixed at RTL freeze: 12,247.3 um2 of cells (flops counted as scan flops) and 13,494.2 um2
# of macros at 52% in a 4:1 core, with the height rounded to 2.16 um.
export PRE_FLOORPLAN_TCL  = $(TSO_ROOT)/flow/scripts/floorplan_outline.tcl
export TSO_UTILIZATION    = 52
export TSO_ASPECT_RATIO   = 4
export TSO_CORE_SIZE      = 440.748 112.320
export TSO_DIE_MARGIN     = 2.16
# The west column holds only the register crossing, the clock and reset entry and the scan ports, about
# 90 um2 of cells, so 8 um is enough. The centre column is widened beyond the plan so that the template
# staging and the header builder's packet stages fit between its SRAMs. At 160 um the staging region held
# 65.8% and the lane logic 30 to 50%, and the router's markers gathered at the region's edges. The 12 um
# taken from the west column go 8 to the centre and 1 to each lane group, which keeps 32.6 um of logic
# between its SRAMs.
export TSO_WEST_COLUMN    = 8
export TSO_CENTRE_COLUMN  = 168
export FOOTPRINT_TCL      = $(TSO_ROOT)/flow/scripts/pin_place.tcl
export TSO_PIN_ORDER      = $(TSO_ROOT)/flow/pin_order.csv
export POST_FLOORPLAN_TCL = $(TSO_ROOT)/flow/scripts/scan_swap.tcl

# Macros, placement regions and taps
export MACRO_PLACEMENT_TCL     = $(TSO_ROOT)/flow/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL    = $(TSO_ROOT)/flow/scripts/centre_regions.tcl
export TSO_MACRO_HALO          = 2
export MACRO_ROWS_HALO_X       = $(TSO_MACRO_HALO)
export MACRO_ROWS_HALO_Y       = $(TSO_MACRO_HALO)
# The staging region is one rectangle between the centre SRAMs, down to the cutter's region, so the cutter
# is packed closer (61% with the ECO's 300 instances) and hangs 21 um below the SRAMs' halo. The descriptor
# queue's region along the north edge takes 11.3 um at 66%, and the staging region gets that height back
# below. At 69% the staging region's densest squares held the header builder's checksum adders and patch
# muxes at 80 to 100%, where detailed routing did not converge, so it now has 58.6 um at 65.5%.
export TSO_CUTTER_UTILIZATION  = 58
export TSO_CUTTER_SPARE        = 300
# The cutter's repair cells join its region (about 930 after the placement stage), so the region is also
# sized for 1,000 of them at the cutter's mean cell area, and the ECO's 300 instances still fit after repair.
export TSO_CUTTER_REPAIR       = 1000
export TSO_STAGING_UTILIZATION = 70
export TSO_NORTH_PORT_BAND     = 14
export TSO_STAGING_STRIP       = 21
# The template SRAM's 512 data pins each turn on M5 or M3 at its edge, which takes 12.3 um of M5
# tracks a group, about 14 um after the routing adjustment.
export TSO_TEMPLATE_CHANNEL    = 14
export TSO_TEMPLATE_CHANNEL_UTILIZATION = 60
export TSO_DESCRIPTOR_UTILIZATION = 66
export TSO_CONTEXT_UTILIZATION = 60
export TAPCELL_TCL             = $(TSO_ROOT)/flow/scripts/tapcell.tcl
export TSO_TAP_DISTANCE        = 25
export TSO_ROW_MIN_WIDTH       = 14

# Power grid
export PDN_TCL      = $(TSO_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(TSO_ROOT)/flow/scripts/supply_check.tcl

# Placement and repair
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_GLOBAL_PLACE_TCL  = $(TSO_ROOT)/flow/scripts/pin_edge_reserve.tcl
export TSO_PIN_EDGE_BAND     = 6
export TSO_PIN_EDGE_DENSITY  = 30
export TSO_RESERVE_CELL      = DECAPx10_ASAP7_75t_R
export TSO_HOLD_BUFFERS      = 6000
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Global placement takes one target density for every region, and below the staging region's own
# utilisation it diverged and fell back to a snapshot at 19% overflow, which detailed placement then had
# to resolve by moving 15,000 cells.
export PLACE_DENSITY         = 0.72
export HOLD_SLACK_MARGIN     = 20
export POST_GLOBAL_PLACE_TCL = $(TSO_ROOT)/flow/scripts/global_place_check.tcl
export TSO_OUTLIER_MARGIN    = 20
export POST_RESIZE_TCL       = $(TSO_ROOT)/flow/scripts/repair_buffers.tcl

# Scan chains
# The global placement checks stitch the chains first, while cells have places and before repair.
export TSO_SCAN_CHAINS       = 16

# Let legalisation move a cell across a centre SRAM
# Port buffers of the descriptor and read ports start above the template and ident SRAMs, whose nearest
# rows lie up to 50 um away, beyond the stock limit of 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 250}
# The flow clears its own placement settings after placement, so the hooks after it read a copy.
export TSO_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
export POST_DETAIL_PLACE_TCL = $(TSO_ROOT)/flow/scripts/place_check.tcl

# Clock tree
# The SRAM clock pins come off the net for the tree builder and are hung on its leaves afterwards. Timing
# repair waits until the constraints have been read again on the built tree.
export PRE_CTS_TCL            = $(TSO_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL           = $(TSO_ROOT)/flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export TNS_END_PERCENT        = 100
export TSO_SETUP_REPAIR       = 1
# Hold repair may use the kit's delay cells, which the platform's list of cells not to use leaves out with
# every other cell of below unit drive.
export TSO_HOLD_CELLS         = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export TSO_TAP_SKEW_LIMIT     = 30
export TSO_CLOCK_TRUNK        = 1
export TSO_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_R
export TSO_PAD_BUFFER         = BUFx4_ASAP7_75t_R
export TSO_TEMPLATE_CLOCK_LEVELS = 2
export TSO_CLOCK_BALANCE_PCT  = 90

# Routing
# The stock repair after global routing is replaced by the hook's, which runs setup repair only where it
# is switched on. It is on: on trial R11's global route it took 34 minutes at 8 threads and took the
# functional slack from -274.2 to -231.8 ps and the failing endpoints from 2,548 to 1,474 (5% OCV, SS).
# The floorplan stage reads the track derating, so the placer sees it too.
export FASTROUTE_TCL           = $(TSO_ROOT)/flow/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL    = $(TSO_ROOT)/flow/scripts/grt_prepare.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export SKIP_INCREMENTAL_REPAIR = 1
# Global routing must end with no overflow, so its first pass runs without -allow_congestion. After the
# tree, five rounds of rip-up left 35 at the counter SRAM's west edge, so it gets up to 30. Rounds only
# finish a route that is nearly clean: on an earlier floorplan with about 1,100 of overflow, sixty of them
# reached 142 and left setup at -376 ps. The incremental passes after repair keep the option, and their
# congestion reports are read.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -verbose
export TSO_GRT_ALLOW_CONGESTION = 1
# The kit has no antenna diode (GRT-0246), so the repair after global routing can insert nothing. With
# overflow left, its own rerouting also dropped every global route (EST-0005 right after it). Antennas
# are still checked after detailed routing.
export SKIP_ANTENNA_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL   = $(TSO_ROOT)/flow/scripts/grt_repair.tcl
export TSO_GRT_SETUP_REPAIR    = 1
# With no diode to insert, each round of antenna repair after detailed routing could only route again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export TSO_REPORT_GRT_ITERATIONS = 5

# Final report
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
export PRE_FINAL_REPORT_TCL = $(TSO_ROOT)/flow/scripts/final_rc.tcl

# Rerun stages on content
# ORFS orders its stages by file dates and knows neither the hooks nor most settings above. Each stage below
# also depends on a stamp holding the hash of its scripts and settings, which is rewritten only when the hash
# changes, so an edit reruns the stage and a touch does not. The constraint files belong to 1_synth, which
# writes them out expanded as the SDC of every later stage.
TSO_SCRIPTS = $(TSO_ROOT)/flow/scripts
TSO_STAMPS  = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
TSO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

tso_stamp_1_1_yosys_canonicalize = $(VERILOG_FILES) VERILOG_FILES VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND SYNTH_SLANG_ARGS
tso_stamp_1_2_yosys = $(TSO_SCRIPTS)/synth.tcl \
  SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_KEEP_MODULES SYNTH_MINIMUM_KEEP_SIZE ABC_AREA ADDER_MAP_FILE \
  ASAP7_USE_VT DONT_USE_CELLS DFF_LIB_FILE ABC_CLOCK_PERIOD_IN_PS
tso_stamp_1_synth = $(TSO_SCRIPTS)/synth_check.tcl $(TSO_SCRIPTS)/checks.tcl $(wildcard $(TSO_CONSTRAINTS_DIR)/*.sdc) \
  TSO_FLOW_SDC CORNERS TSO_SLVT_LIMIT_PCT
tso_stamp_2_1_floorplan = $(TSO_SCRIPTS)/floorplan_outline.tcl $(TSO_SCRIPTS)/fastroute.tcl $(TSO_SCRIPTS)/columns.tcl $(TSO_SCRIPTS)/pin_place.tcl \
  $(TSO_SCRIPTS)/scan_swap.tcl $(TSO_SCRIPTS)/checks.tcl $(TSO_PIN_ORDER) \
  TSO_UTILIZATION TSO_ASPECT_RATIO TSO_CORE_SIZE TSO_DIE_MARGIN TSO_WEST_COLUMN TSO_CENTRE_COLUMN \
  DONT_USE_CELLS CORNERS
tso_stamp_2_2_floorplan_macro = $(TSO_SCRIPTS)/macro_place.tcl $(TSO_SCRIPTS)/centre_regions.tcl $(TSO_SCRIPTS)/cutter_region.tcl $(TSO_SCRIPTS)/template_channel.tcl $(TSO_SCRIPTS)/descriptor_region.tcl $(TSO_SCRIPTS)/staging_region.tcl $(TSO_SCRIPTS)/context_region.tcl $(TSO_SCRIPTS)/regions.tcl $(TSO_SCRIPTS)/columns.tcl $(TSO_SCRIPTS)/checks.tcl \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TSO_CUTTER_UTILIZATION TSO_CUTTER_SPARE TSO_CUTTER_REPAIR TSO_STAGING_UTILIZATION TSO_NORTH_PORT_BAND TSO_STAGING_STRIP TSO_TEMPLATE_CHANNEL TSO_TEMPLATE_CHANNEL_UTILIZATION TSO_DESCRIPTOR_UTILIZATION TSO_CONTEXT_UTILIZATION TSO_PIN_EDGE_BAND
tso_stamp_2_3_floorplan_tapcell = $(TSO_SCRIPTS)/tapcell.tcl MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TSO_TAP_DISTANCE TSO_ROW_MIN_WIDTH
tso_stamp_2_4_floorplan_pdn = $(TSO_SCRIPTS)/pdn.tcl $(TSO_SCRIPTS)/supply_check.tcl $(TSO_SCRIPTS)/checks.tcl
tso_stamp_3_3_place_gp = $(TSO_SCRIPTS)/pin_edge_reserve.tcl $(TSO_SCRIPTS)/global_place_check.tcl $(TSO_SCRIPTS)/scan_enable_tree.tcl \
  $(TSO_SCRIPTS)/scan_stitch.tcl $(TSO_SCRIPTS)/outlier_cells.tcl $(TSO_SCRIPTS)/checks.tcl TSO_SCAN_CHAINS TSO_OUTLIER_MARGIN \
  TSO_PIN_EDGE_BAND TSO_PIN_EDGE_DENSITY TSO_RESERVE_CELL TSO_MACRO_HALO \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PLACE_DENSITY CORNERS DONT_USE_CELLS
tso_stamp_3_4_place_resized = $(TSO_SCRIPTS)/repair_buffers.tcl $(TSO_SCRIPTS)/channel_buffers.tcl $(TSO_SCRIPTS)/region_buffers.tcl CORNERS DONT_USE_CELLS
tso_stamp_3_5_place_dp = $(TSO_SCRIPTS)/place_check.tcl $(TSO_SCRIPTS)/checks.tcl $(TSO_SCRIPTS)/repair_buffers.tcl $(TSO_SCRIPTS)/channel_buffers.tcl $(TSO_SCRIPTS)/region_buffers.tcl DETAIL_PLACEMENT_ARGS TNS_END_PERCENT CORNERS DONT_USE_CELLS

tso_stamp_4_1_cts = TSO_DETAIL_PLACEMENT_ARGS $(TSO_SCRIPTS)/cts_prepare.tcl $(TSO_SCRIPTS)/cts_finish.tcl $(TSO_SCRIPTS)/repair_buffers.tcl $(TSO_SCRIPTS)/channel_buffers.tcl $(TSO_SCRIPTS)/region_buffers.tcl $(TSO_SCRIPTS)/checks.tcl \
  $(TSO_SCRIPTS)/clock_trunk.tcl $(TSO_SCRIPTS)/clock_balance.tcl $(TSO_SCRIPTS)/clock_arrival.tcl $(TSO_SCRIPTS)/scan_reorder.tcl \
  $(TSO_SCRIPTS)/columns.tcl TSO_CLOCK_TRUNK TSO_TRUNK_BUFFER TSO_PAD_BUFFER TSO_TEMPLATE_CLOCK_LEVELS TSO_CLOCK_BALANCE_PCT SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST TNS_END_PERCENT TSO_SETUP_REPAIR TSO_HOLD_CELLS HOLD_SLACK_MARGIN CORNERS DONT_USE_CELLS
tso_stamp_5_1_grt = $(TSO_SCRIPTS)/grt_prepare.tcl $(TSO_SCRIPTS)/grt_repair.tcl $(TSO_SCRIPTS)/repair_buffers.tcl $(TSO_SCRIPTS)/channel_buffers.tcl $(TSO_SCRIPTS)/region_buffers.tcl $(TSO_SCRIPTS)/fastroute.tcl MIN_ROUTING_LAYER MAX_ROUTING_LAYER GLOBAL_ROUTE_ARGS \
  ROUTING_LAYER_ADJUSTMENT SKIP_INCREMENTAL_REPAIR TSO_GRT_SETUP_REPAIR TSO_HOLD_CELLS TSO_GRT_ALLOW_CONGESTION SKIP_ANTENNA_REPAIR
tso_stamp_6_report = $(TSO_SCRIPTS)/final_rc.tcl

TSO_STAGES = 1_1_yosys_canonicalize 1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro \
  2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 6_report

TSO_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
tso_stage_result = $(if $(filter 6_report,$(1)),$(TSO_LOGS)/6_report.log,$(TSO_RESULTS)/$(1)$(if $(filter 1_1_yosys_canonicalize,$(1)),.rtlil,$(if $(filter 1_2_yosys,$(1)),.v,.odb)))

$(foreach stage,$(TSO_STAGES),$(eval $(call tso_stage_result,$(stage)): $(TSO_STAMPS)/$(stage).sha))

$(TSO_STAMPS)/%.sha: tso-force
	@mkdir -p $(@D)
	@{ $(foreach item,$(tso_stamp_$*),$(if $(findstring /,$(item)),cat $(item);,echo '$(item)=$($(item))';)) } \
	  | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage $* changed: $@"; fi

.PHONY: tso-force
tso-force:

# Leave the default goal to ORFS
.DEFAULT_GOAL :=
