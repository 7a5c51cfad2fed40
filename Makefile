# Malawi-TSO build

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= /usr/bin/python3

# Flow settings fixed for every run
# Runs repeat exactly only at one thread count. The platform overwrites DONT_USE_CELLS from its own
# config, so the list goes on the command line. DFFHQx4 is added because it has no scan twin, and the
# LVT and SLVT flops so that timing repair keeps every flop RVT.
NUM_CORES   := 8
# Detailed routing takes most of a full run and gains the most from threads, so it gets its own count. The
# stages before it keep theirs, since route depends on grt.
ROUTE_CORES := 14
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
FLOW_DIR    := $(CURDIR)/build/flow
RESULTS_DIR := $(FLOW_DIR)/results/asap7/malawi_tso/base
REPORTS_DIR := $(FLOW_DIR)/reports/asap7/malawi_tso/base
CASES_DIR   := $(FLOW_DIR)/cases

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts grt route finish place-report check-floorplan check-floorplan-fails placed-db \
  synth-contexts pin-order layout-image routed-image clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route: grt
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

finish: route
	$(ORFS) finish

# Placed database for early sign-off
placed-db: place
	@echo $(RESULTS_DIR)/3_place.odb >$(FLOW_DIR)/placed_db.txt
	@echo $(RESULTS_DIR)/3_place.odb

# Timing and congestion at placement
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report

# Floorplan and scan targets
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  TSO_CHECK_ODB=$(RESULTS_DIR)/3_place.odb

# Bad floorplans that the check must refuse
# Each case spoils the placed design for one check, which must then fail by that check's name.
FLOORPLAN_CASES := macro-orientation pin-sides

check-floorplan-fails: place
	@mkdir -p $(CASES_DIR)
	@for case in $(FLOORPLAN_CASES); do \
	  echo "Case $$case: writing $(CASES_DIR)/$$case.odb"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=case_$$case \
	    TSO_CASE=$$case TSO_CHECK_ODB=$(RESULTS_DIR)/3_place.odb TSO_CASE_ODB=$(CASES_DIR)/$$case.odb \
	    >$(CASES_DIR)/$$case.make.log 2>&1 || { cat $(CASES_DIR)/$$case.make.log; exit 1; }; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_$$case \
	      TSO_CHECK_ODB=$(CASES_DIR)/$$case.odb >$(CASES_DIR)/$$case.check.log 2>&1; then \
	    echo "Case $$case: check_floorplan accepted the bad floorplan"; exit 1; \
	  fi; \
	  grep "^FAIL" $(CASES_DIR)/$$case.check.log; \
	  grep -q "^FAIL $$case:" $(CASES_DIR)/$$case.check.log || \
	    { echo "Case $$case: check_floorplan did not fail on $$case"; exit 1; }; \
	  echo "Case $$case: refused as expected"; \
	done

# Cell counts at both header context counts
SYNTH_CONTEXTS ?= 2 3

synth-contexts:
	@for contexts in $(SYNTH_CONTEXTS); do \
	  $(ORFS) FLOW_VARIANT=contexts$$contexts VERILOG_TOP_PARAMS="HDR_CONTEXTS $$contexts" synth || exit 1; \
	  echo "HDR_CONTEXTS = $$contexts:"; \
	  cat $(FLOW_DIR)/reports/asap7/malawi_tso/contexts$$contexts/synth_cells.txt; \
	done

# Pin order for the neighbours
pin-order:
	$(PYTHON) flow/pin_order.py flow/pin_order.csv

# Layout picture
layout-image: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  TSO_IMAGE_ODB=$(RESULTS_DIR)/3_place.odb TSO_IMAGE=$(CURDIR)/runs/malawi_tso_placed.png

routed-image: finish
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=routed_image \
	  TSO_IMAGE_ODB=$(RESULTS_DIR)/6_final.odb TSO_IMAGE=$(CURDIR)/runs/malawi_tso_routed.png \
	  TSO_IMAGE_MARKERS=$(REPORTS_DIR)/5_route_drc.rpt

clean-flow:
	rm -rf $(FLOW_DIR)

# Cell density and router markers by bin, as the run records quote them
DENSITY_ODB   ?= $(RESULTS_DIR)/3_place.odb
DENSITY_BIN   ?= 10
MARKER_REPORT ?= $(REPORTS_DIR)/5_route_drc.rpt

.PHONY: density markers

density:
	TSO_DENSITY_ODB=$(DENSITY_ODB) TSO_DENSITY_BIN=$(DENSITY_BIN) openroad -no_init -exit flow/scripts/density_bins.tcl

markers:
	$(PYTHON) flow/scripts/marker_bins.py $(MARKER_REPORT)

# Static drop before routing
# Sign-off's ir check needs a routed, extracted database for its power, so a placed grid is judged here.
# The cells take their power from an earlier full sign-off run.
IR_ODB   ?= $(RESULTS_DIR)/3_place.odb
IR_POWER ?= build/signoff/full/power/instances.tsv

.PHONY: ir-estimate ir-estimate-fails

ir-estimate:
	@test -f $(IR_POWER) || { echo "FAIL ir_estimate: no power table at $(IR_POWER); run the full sign-off first"; exit 1; }
	@mkdir -p $(FLOW_DIR)/ir
	TSO_IR_ODB=$(IR_ODB) TSO_IR_POWER=$(IR_POWER) TSO_IR_LIMIT_PCT=2 TSO_IR_REPORT=$(FLOW_DIR)/ir/estimate.txt \
	  openroad -no_init -exit flow/scripts/ir_estimate.tcl >$(FLOW_DIR)/ir/estimate.log 2>&1; \
	  status=$$?; grep -E "ir_estimate" $(FLOW_DIR)/ir/estimate.log; exit $$status

# Show that the estimate refuses a grid without the SRAMs' M7 straps
ir-estimate-fails:
	@mkdir -p $(CASES_DIR)
	TSO_CHECK_ODB=$(IR_ODB) TSO_CASE_ODB=$(CASES_DIR)/grid.odb openroad -no_init -exit tests/cases/bad_grid.tcl \
	  >$(CASES_DIR)/grid.log 2>&1 || { cat $(CASES_DIR)/grid.log; exit 1; }
	@grep "Case grid" $(CASES_DIR)/grid.log
	@if $(MAKE) --no-print-directory ir-estimate IR_ODB=$(CASES_DIR)/grid.odb >$(CASES_DIR)/grid.ir.log 2>&1; then \
	  cat $(CASES_DIR)/grid.ir.log; echo "FAIL ir-estimate-fails: the grid without SRAM straps passed"; exit 1; \
	fi
	@grep "^FAIL ir_estimate" $(CASES_DIR)/grid.ir.log || \
	  { cat $(CASES_DIR)/grid.ir.log; echo "FAIL ir-estimate-fails: the estimate did not refuse the grid"; exit 1; }
	@echo "PASS ir-estimate-fails: the grid without SRAM straps is refused"

# Measurements that sign-off does not make
# Cells by threshold voltage, utilisation with macros, and the clock tree's insertion and skew, one corner
# a session. MEASURE_ODB picks another database, such as the clock tree stage's.
MEASURE_ODB  ?= $(RESULTS_DIR)/6_final.odb
MEASURE_SPEF ?= $(if $(filter %6_final.odb,$(MEASURE_ODB)),$(RESULTS_DIR)/6_final.spef,)

.PHONY: measure measure-fails signoff

measure:
	@for corner in slow fast; do \
	  echo "Measuring $(MEASURE_ODB) at the $$corner corner"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/measure.tcl RUN_LOG_NAME_STEM=measure_$$corner \
	    TSO_MEASURE_ODB=$(MEASURE_ODB) TSO_MEASURE_SPEF=$(MEASURE_SPEF) TSO_MEASURE_CORNER=$$corner \
	    TSO_MEASURE_REPORT=$(REPORTS_DIR)/measure_$$corner.txt >$(FLOW_DIR)/measure_$$corner.log 2>&1; \
	  status=$$?; grep "^measure:" $(FLOW_DIR)/measure_$$corner.log; \
	  [ $$status -eq 0 ] || { echo "measure: failed at the $$corner corner, see $(FLOW_DIR)/measure_$$corner.log"; exit 1; }; \
	done

# Show that the measurement refuses a database with too many SLVT cells
measure-fails:
	@mkdir -p $(CASES_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_slvt.tcl RUN_LOG_NAME_STEM=case_slvt \
	  TSO_CHECK_ODB=$(MEASURE_ODB) TSO_CASE_ODB=$(CASES_DIR)/slvt.odb >$(CASES_DIR)/slvt.make.log 2>&1
	@if $(MAKE) --no-print-directory measure MEASURE_ODB=$(CASES_DIR)/slvt.odb MEASURE_SPEF= \
	    >$(CASES_DIR)/slvt.measure.log 2>&1; then \
	  echo "measure accepted a database with too many SLVT cells"; exit 1; \
	fi
	@grep "FAIL slvt" $(CASES_DIR)/slvt.measure.log && echo "measure refused the SLVT case, as expected"

# Rebuild the block to GDS and run the whole sign-off and the project's own checks
# Every step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_STEPS ?= measure measure-fails scan-sim scan-sim-fails xprop-sim xprop-sim-fails eco-signoff

signoff:
	$(MAKE) --no-print-directory finish
	@status=0; \
	signoff run signoff/malawi_tso.toml --out build/signoff/full || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory $$step SCAN_ODB=$(RESULTS_DIR)/6_final.odb \
	    || { echo "=== make $$step failed"; status=1; }; \
	done; \
	exit $$status

# Hand-off views
# The views are written from HANDOFF_ODB and the SDC beside it, into HANDOFF_DIR. The final database is
# built first, another one is taken as it is. Every step runs even when an earlier one fails, and the target
# fails if any did. A database without routing gets no SPEF and no GDS, and its timing models rest on
# placement estimates. The ECO revision's views are written the same way by make eco-handoff.
HANDOFF_ODB       ?= $(RESULTS_DIR)/6_final.odb
HANDOFF_SDC       ?= $(basename $(HANDOFF_ODB)).sdc
HANDOFF_GDS       ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_DIR       ?= $(CURDIR)/build/handoff
HANDOFF_WORK      ?= $(FLOW_DIR)/handoff
HANDOFF_REVISION  ?= base
HANDOFF_BASE_DIR  ?=
HANDOFF_STEPS     := handoff-layout handoff-gds handoff-sdc handoff-liberty handoff-check
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
HANDOFF_TECH      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_PIN_ORDER := flow/pin_order.csv

.PHONY: handoff handoff-source handoff-layout handoff-gds handoff-sdc handoff-liberty handoff-check handoff-fails

handoff: $(if $(filter $(RESULTS_DIR)/6_final.odb,$(HANDOFF_ODB)),finish)
	@rm -rf $(HANDOFF_DIR)
	@status=0; \
	for step in $(HANDOFF_STEPS); do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "=== make $$step failed"; status=1; }; \
	done; \
	exit $$status

# Record the source of the views
handoff-source:
	@test -f $(HANDOFF_ODB) || { echo "handoff: no database at $(HANDOFF_ODB)"; exit 1; }
	@test -f $(HANDOFF_SDC) || { echo "handoff: no SDC at $(HANDOFF_SDC)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@{ echo "revision $(HANDOFF_REVISION)"; echo "database $(HANDOFF_ODB)"; echo "constraints $(HANDOFF_SDC)"; \
	  echo "commit `git rev-parse --short HEAD``git diff --quiet HEAD || echo ' with local changes'`"; \
	  echo "written `date -u '+%Y-%m-%d %H:%M UTC'`"; } >$(HANDOFF_DIR)/source.txt

# Write the netlists, the abstract and the SPEF
handoff-layout: handoff-source
	@rm -f $(HANDOFF_DIR)/malawi_tso.v $(HANDOFF_DIR)/malawi_tso_pg.v $(HANDOFF_DIR)/malawi_tso.lef \
	  $(HANDOFF_DIR)/malawi_tso.spef
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff \
	  TSO_HANDOFF_ODB=$(HANDOFF_ODB) TSO_HANDOFF_DIR=$(HANDOFF_DIR) >$(HANDOFF_WORK)/layout.log 2>&1; \
	status=$$?; grep "handoff:" $(HANDOFF_WORK)/layout.log; \
	[ $$status -eq 0 ] || { echo "handoff: failed, see $(HANDOFF_WORK)/layout.log"; exit 1; }

# Copy the layout
handoff-gds: handoff-source
	@rm -f $(HANDOFF_DIR)/malawi_tso.gds
	@test -f $(HANDOFF_GDS) || { echo "handoff: no GDS at $(HANDOFF_GDS), which only the final stage writes"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/malawi_tso.gds

# Write the constraints
# The mode files are copied as committed, and they source each other and the sign-off command's helper for
# the mean clock arrival. Each mode is also written out flat from the database, one session a mode, with the
# mean arrival as a reference pin. The database's own SDC, in the flow's mode, is copied as it is.
handoff-sdc: handoff-source
	@rm -rf $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/malawi_tso.sdc $(HANDOFF_MODES:%=$(HANDOFF_DIR)/malawi_tso_%.sdc)
	@mkdir -p $(HANDOFF_DIR)/sdc
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/malawi_tso.sdc
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: writing the $$mode constraints"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    TSO_HANDOFF_ODB=$(HANDOFF_ODB) TSO_HANDOFF_SPEF=$(HANDOFF_DIR)/malawi_tso.spef TSO_HANDOFF_MODE=$$mode \
	    TSO_HANDOFF_DIR=$(HANDOFF_DIR) >$(HANDOFF_WORK)/sdc_$$mode.log 2>&1; \
	  status=$$?; grep "handoff:\|^worst slack" $(HANDOFF_WORK)/sdc_$$mode.log; \
	  [ $$status -eq 0 ] || { echo "handoff: failed in the $$mode mode, see $(HANDOFF_WORK)/sdc_$$mode.log"; exit 1; }; \
	done

# Write a timing model at each corner, one session a corner
# The models are timed from a copy of the SDC without port drivers and loads, because the model would
# count the clock port's driver into every arc.
handoff-liberty: handoff-source
	@rm -f $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/malawi_tso_%.lib)
	@grep -v -e '^set_driving_cell ' -e '^set_load ' $(HANDOFF_SDC) >$(HANDOFF_WORK)/model.sdc
	@if grep -q -e 'set_driving_cell' -e 'set_load' $(HANDOFF_WORK)/model.sdc; then \
	  echo "handoff: $(HANDOFF_WORK)/model.sdc still sets a driver or a load"; exit 1; \
	fi
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: writing the $$corner model"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    TSO_HANDOFF_ODB=$(HANDOFF_ODB) TSO_HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc \
	    TSO_HANDOFF_SPEF=$(HANDOFF_DIR)/malawi_tso.spef TSO_HANDOFF_CORNER=$$corner \
	    TSO_HANDOFF_DIR=$(HANDOFF_DIR) >$(HANDOFF_WORK)/model_$$corner.log 2>&1; \
	  status=$$?; grep "handoff:\|^worst slack" $(HANDOFF_WORK)/model_$$corner.log; \
	  [ $$status -eq 0 ] || { echo "handoff: failed at the $$corner corner, see $(HANDOFF_WORK)/model_$$corner.log"; exit 1; }; \
	done

# Check every view
# The ECO revision's views are also held to the base's outline and pins.
handoff-check:
	$(PYTHON) flow/scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_TECH) $(HANDOFF_PIN_ORDER) \
	  $(if $(HANDOFF_BASE_DIR),--base $(HANDOFF_BASE_DIR))

# Show that the check refuses spoiled views
# Each case spoils one view in a linked copy of the base's views, or of the ECO revision's for the eco case,
# and the check must then fail on that view. The liberty-corner case stands for a model written with the slow
# libraries loaded, and liberty-typical for one that names the typical supply all the same. The lef-straps
# case moves every VDD strap off the half pitch and widens one VSS strap, order-edge lifts mac_tvalid off the
# south edge, sdc-source puts the committed func.sdc in place of the flat one, and sdc-reference drops the
# reference pins.
HANDOFF_CASES := lef-pin lef-straps order-swap order-edge liberty-corner liberty-typical liberty-tree \
  liberty-syntax netlist-module sdc-mode sdc-source sdc-reference eco-pin

handoff-fails:
	@test -f $(HANDOFF_DIR)/source.txt || { echo "handoff-fails: no views in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@test -f $(ECO_HANDOFF_DIR)/source.txt || \
	  { echo "handoff-fails: no views in $(ECO_HANDOFF_DIR), run make eco-handoff first"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  view=$${case%%-*}; copy=$(CASES_DIR)/handoff_$$case; source=$(HANDOFF_DIR); base=; \
	  if [ $$view = eco ]; then source=$(ECO_HANDOFF_DIR); base="--base $(HANDOFF_DIR)"; fi; \
	  rm -rf $$copy; mkdir -p $(CASES_DIR); cp -rs $$source $$copy; \
	  case $$case in \
	    lef-pin) rm $$copy/malawi_tso.lef; \
	      sed '/^  PIN mac_tuser$$/,/^  END mac_tuser$$/d' $$source/malawi_tso.lef >$$copy/malawi_tso.lef ;; \
	    lef-straps) rm $$copy/malawi_tso.lef; \
	      awk '/^  PIN VDD$$/ { vdd = 1 } /^  END VDD$$/ { vdd = 0 } /^  PIN VSS$$/ { vss = 1 } \
	        vdd && /^ *RECT / { $$2 += 1; $$4 += 1 } vss && /^ *RECT / { $$4 += 0.1; vss = 0 } { print }' \
	        $$source/malawi_tso.lef >$$copy/malawi_tso.lef ;; \
	    order-swap) rm $$copy/malawi_tso.lef; \
	      sed -e 's/^\(  \(PIN\|END\) dma_cpl_data\)\[0\]$$/\1[swapped]/' -e 's/^\(  \(PIN\|END\) dma_cpl_data\)\[1\]$$/\1[0]/' \
	        -e 's/^\(  \(PIN\|END\) dma_cpl_data\)\[swapped\]$$/\1[1]/' $$source/malawi_tso.lef >$$copy/malawi_tso.lef ;; \
	    order-edge) rm $$copy/malawi_tso.lef; \
	      awk '/^  PIN mac_tvalid$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 1; $$5 += 1; pin = 0 } { print }' \
	        $$source/malawi_tso.lef >$$copy/malawi_tso.lef ;; \
	    liberty-corner) rm $$copy/malawi_tso_fast.lib; \
	      sed 's/^library (malawi_tso_slow)/library (malawi_tso_fast)/' $$source/malawi_tso_slow.lib \
	        >$$copy/malawi_tso_fast.lib ;; \
	    liberty-typical) rm $$copy/malawi_tso_typical.lib; \
	      sed -e 's/^library (malawi_tso_slow)/library (malawi_tso_typical)/' \
	        -e 's/^\(  nom_voltage *: \)0.63;/\10.7;/' -e 's/^\(  voltage_map (VDD, \)0.63);/\10.7);/' \
	        $$source/malawi_tso_slow.lib >$$copy/malawi_tso_typical.lib ;; \
	    liberty-tree) rm $$copy/malawi_tso_typical.lib; \
	      sed 's/timing_type : min_clock_tree_path;/timing_type : combinational;/' $$source/malawi_tso_typical.lib \
	        >$$copy/malawi_tso_typical.lib ;; \
	    liberty-syntax) rm $$copy/malawi_tso_fast.lib; \
	      sed '/pin("core_rst_n")/,/direction/s/direction : input;/direction input;/' $$source/malawi_tso_fast.lib \
	        >$$copy/malawi_tso_fast.lib ;; \
	    netlist-module) rm $$copy/malawi_tso.v; \
	      sed 's/^module malawi_tso /module malawi_tso_copy /' $$source/malawi_tso.v >$$copy/malawi_tso.v ;; \
	    sdc-mode) rm $$copy/malawi_tso_func.sdc; cp $$source/malawi_tso_shift.sdc $$copy/malawi_tso_func.sdc ;; \
	    sdc-source) rm $$copy/malawi_tso_func.sdc; cp constraints/func.sdc $$copy/malawi_tso_func.sdc ;; \
	    sdc-reference) rm $$copy/malawi_tso_func.sdc; \
	      sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $$source/malawi_tso_func.sdc >$$copy/malawi_tso_func.sdc ;; \
	    eco-pin) rm $$copy/malawi_tso.lef; \
	      awk '/^  PIN mac_tvalid$$/ { pin = 1 } pin && /^ *RECT / { $$5 += 0.192; pin = 0 } { print }' \
	        $$source/malawi_tso.lef >$$copy/malawi_tso.lef ;; \
	  esac; \
	  echo "Case $$case: checking $$copy"; \
	  if $(PYTHON) flow/scripts/handoff_check.py $$copy $(HANDOFF_TECH) $(HANDOFF_PIN_ORDER) $$base >$$copy.log 2>&1; then \
	    cat $$copy.log; echo "Case $$case: handoff-check accepted the spoiled views"; exit 1; \
	  fi; \
	  grep "^FAIL $$view:" $$copy.log || { cat $$copy.log; echo "Case $$case: handoff-check did not fail on $$view"; exit 1; }; \
	  echo "Case $$case: refused as expected"; \
	done

# Checks of the project's own
.PHONY: ci check-cases compare compare-fails reuse-fails input-checks-fails assert-fails bench-contexts3 random-jobs random-jobs-fails \
  random-stalls random-stalls-fails header-latency header-latency-fails range-cases range-cases-fails

# Run every continuous-integration step
ci:
	bash tests/run_ci.sh

# Check that the committed cases are what the model writes
check-cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- 'tests/cases/*.stim' 'tests/cases/*.expect'

# Run the bench through both cut-loop revisions in lockstep
compare:
	$(PYTHON) tests/compare/compare.py

# Show that the comparison fails on a planted difference
compare-fails:
	@if $(PYTHON) tests/compare/compare.py --plant; then \
	  echo "compare accepted a planted difference"; exit 1; \
	else \
	  echo "compare refused the planted difference, as expected"; \
	fi

# Show that the template reuse phase fails when the template is rewritten before OUT_JOB_COUNT allows it
reuse-fails:
	$(PYTHON) tests/reuse/reuse_fails.py

# Show that the workload's input rules refuse a payload writer and a read requester at half rate
input-checks-fails:
	$(PYTHON) tests/plant/plant.py inputs

# Show that each RTL assertion fires, alone, on a fault planted for it
assert-fails:
	$(PYTHON) tests/plant/plant.py assertions

# Every bench run with three header contexts, against the runs listed as failing in tests/contexts
bench-contexts3:
	$(PYTHON) tests/contexts/run_contexts.py --contexts 3

# The ECO revision
include eco/eco.mk

# Random mixed-template jobs at full rate, which fail on more late header starts than tests/random allows
random-jobs:
	$(PYTHON) tests/random/random_jobs.py

# Show that the random jobs fail with the header builder of RANDOM_BAD, which starts 3 packets late in the first 30 seeds
# Only a refusal for late starts (status 1) counts. A build or bench failure does not.
RANDOM_BAD ?= 509bac7

random-jobs-fails:
	@$(PYTHON) tests/random/random_jobs.py --header-from $(RANDOM_BAD) --runs 30; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "random-jobs refused the header builder of $(RANDOM_BAD) for its late starts, as expected"; \
	else \
	  echo "random-jobs-fails: expected a refusal for late starts (status 1), got status $$status"; exit 1; \
	fi

# Random jobs with the MAC and the DMA engine stalled at random, which check every packet's data
# The header builder of STALL_BAD fails the bench in 24 of these 100 seeds (a chunk from the next template), so the
# refusal must be a bench failure, not a build failure.
STALL_BAD ?= c8b6450

random-stalls:
	$(PYTHON) tests/random/random_jobs.py --stalls

random-stalls-fails:
	@$(PYTHON) tests/random/random_jobs.py --stalls --header-from $(STALL_BAD) >build/random_stalls_fails.log 2>&1; \
	status=$$?; tail -n 3 build/random_stalls_fails.log; \
	if [ $$status -eq 2 ] && grep -q "^FAIL random: bench failed in" build/random_stalls_fails.log; then \
	  echo "random-stalls refused the header builder of $(STALL_BAD) for wrong packets, as expected"; \
	else \
	  echo "random-stalls-fails: expected bench failures (status 2), got status $$status"; exit 1; \
	fi

# Each descriptor and template fault outside the ranges as a bench run of its own
range-cases:
	$(PYTHON) tests/range/range_cases.py --threads 2

# Show that the fault runs refuse the RTL of RANGE_BAD, which corrupted or stopped the jobs after such a fault
# Only failing runs count as a refusal. A build failure does not.
RANGE_BAD ?= dfb9532

range-cases-fails:
	@mkdir -p build
	@$(PYTHON) tests/range/range_cases.py --threads 2 --rtl-from $(RANGE_BAD) >build/range_cases_fails.log 2>&1; \
	status=$$?; tail -n 3 build/range_cases_fails.log; \
	if [ $$status -eq 1 ] && grep -q "^range: [0-9]* of [0-9]* runs pass" build/range_cases_fails.log; then \
	  echo "range-cases refused the RTL of $(RANGE_BAD), as expected"; \
	else \
	  echo "range-cases-fails: expected failing runs (status 1), got status $$status"; exit 1; \
	fi

# Header latency across template changes, held to max(A + 10, E + 1) alone
# The block misses that bound after a template change, so the step passes only when it counts exactly the late
# starts listed in tests/random/known_strict_late_starts.txt, and fails on any other count.
LATENCY_KNOWN := tests/random/known_strict_late_starts.txt

header-latency:
	$(PYTHON) tests/random/header_latency.py

# Show that the step fails when the listed count is one more than the count found
header-latency-fails:
	@mkdir -p build
	@listed=$$(( `grep -v '^#' $(LATENCY_KNOWN) | head -n 1` + 1 )); \
	$(PYTHON) tests/random/header_latency.py --known $$listed >build/header_latency_fails.log 2>&1; \
	status=$$?; tail -n 3 build/header_latency_fails.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL latency: .* late starts, where $$listed are listed" build/header_latency_fails.log; then \
	  echo "header-latency refused a listed count of $$listed, as expected"; \
	else \
	  echo "header-latency-fails: expected a refusal for the count (status 1), got status $$status"; exit 1; \
	fi

# Gate-level simulations
# The shift simulation reads the placed database until a routed one exists. The four-state simulation runs on
# the synthesised netlist, because Icarus cannot read the RTL's structure patterns.
.PHONY: scan-sim scan-sim-fails xprop-sim xprop-sim-fails

SIM_DIR       := $(CURDIR)/build/sim
SCAN_ODB      ?= $(RESULTS_DIR)/3_place.odb
# The clock tree stage orders the chains again, so a later database has its own chain list.
SCAN_CHAINS   ?= $(if $(filter %3_place.odb,$(SCAN_ODB)),$(RESULTS_DIR)/scan_chains.txt,$(RESULTS_DIR)/scan_chains_cts.txt)
SCAN_CASES    := swap cut
XPROP_NETLIST ?= $(RESULTS_DIR)/1_synth.v

# Shift a pattern through every chain
scan-sim: place
	bash tests/scan/run_scan_sim.sh $(SCAN_ODB) $(SCAN_CHAINS) $(SIM_DIR)/scan

# Show that the shift simulation refuses spoiled chains
# Each case spoils one chain, which alone must then show mismatches.
scan-sim-fails: place
	@for case in $(SCAN_CASES); do \
	  echo "Case $$case: simulating a netlist with one chain spoiled"; \
	  if bash tests/scan/run_scan_sim.sh $(SCAN_ODB) $(SCAN_CHAINS) $(SIM_DIR)/scan $$case; then \
	    echo "FAIL scan-sim-fails: case $$case passed the shift simulation"; exit 1; \
	  fi; \
	  spoiled=`grep -c "^scan-sim: chain .* [1-9][0-9]* mismatches" $(SIM_DIR)/scan/scan_$$case.log`; \
	  if [ "$$spoiled" != 1 ]; then \
	    echo "FAIL scan-sim-fails: case $$case shows $$spoiled chains with mismatches, not one"; exit 1; \
	  fi; \
	  echo "Case $$case: refused as expected"; \
	done; \
	echo "PASS scan-sim-fails: every spoiled chain is refused"

# Check the control outputs after reset with unknown data
xprop-sim: synth
	bash tests/xprop/run_xprop_sim.sh $(XPROP_NETLIST) $(SIM_DIR)/xprop

# Show that the four-state simulation refuses a control flop without reset
xprop-sim-fails: synth
	@echo "Case reset-removed: simulating a netlist whose mac_tvalid flop has no reset"; \
	if bash tests/xprop/run_xprop_sim.sh $(XPROP_NETLIST) $(SIM_DIR)/xprop reset-removed; then \
	  echo "FAIL xprop-sim-fails: the netlist without reset passed"; exit 1; \
	fi; \
	if ! grep -q "^xprop-sim: mac_tvalid unknown" $(SIM_DIR)/xprop/xprop_reset-removed.log; then \
	  echo "FAIL xprop-sim-fails: mac_tvalid was not found unknown"; exit 1; \
	fi; \
	echo "PASS xprop-sim-fails: the control flop without reset is found"

# Surviving mutants
# The proof compares the header builder with its mutant by k-induction from a start of zeros (about 45
# minutes at two threads, outside CI), and its bad-input case takes about 30 minutes at one thread. The
# lockstep run shows the cutter's mutant reaching a port.
.PHONY: mutant-proofs mutant-proofs-fails mutant-ports mutant-ports-fails

MUTANT_DIR := $(CURDIR)/build

mutant-proofs:
	$(PYTHON) tests/mutants/prove_mutant.py part_last

# Show that the proof refuses a mutant that changes the template sums
mutant-proofs-fails:
	@if $(PYTHON) tests/mutants/prove_mutant.py part_last --spoil >$(MUTANT_DIR)/mutant_proofs_fails.log 2>&1; then \
	  cat $(MUTANT_DIR)/mutant_proofs_fails.log; echo "FAIL mutant-proofs-fails: the spoiled mutant was not refused"; exit 1; \
	fi
	@cat $(MUTANT_DIR)/mutant_proofs_fails.log
	@grep -q "basecase counterexample" $(MUTANT_DIR)/mutant_proofs_fails.log || \
	  { echo "FAIL mutant-proofs-fails: no counterexample from the start"; exit 1; }
	@echo "PASS mutant-proofs-fails: the spoiled mutant is refused with a counterexample"

mutant-ports:
	$(PYTHON) tests/mutants/show_mutant.py cutter_header

# Show that the lockstep run finds no difference between the RTL and itself
mutant-ports-fails:
	@if $(PYTHON) tests/mutants/show_mutant.py cutter_header --unchanged >$(MUTANT_DIR)/mutant_ports_fails.log 2>&1; then \
	  cat $(MUTANT_DIR)/mutant_ports_fails.log; echo "FAIL mutant-ports-fails: a difference was reported without a mutant"; exit 1; \
	fi
	@cat $(MUTANT_DIR)/mutant_ports_fails.log
	@grep -q "no core output differs" $(MUTANT_DIR)/mutant_ports_fails.log || \
	  { echo "FAIL mutant-ports-fails: the run did not complete"; exit 1; }
	@echo "PASS mutant-ports-fails: the RTL against itself shows no difference"

# Scan-enable tree
# The tree script runs on a copy of a placed database: the stock buffers come off scan_en, the tree is built,
# design and setup repair run as in the flow's next stages and detailed placement legalises it. Each bad case
# spoils the database or the slew limit before the tree is built, and the tree script must then stop, except
# released-leaf, which moves a leaf buffer away and clears the tree's marks, so that design repair rebuilds
# the leaf and the trial stops.
SCAN_TREE_ODB   ?= $(RESULTS_DIR)/3_place.odb
SCAN_TREE_DIR   := $(FLOW_DIR)/scan_tree
SCAN_TREE_CASES := no-sinks open-sink stray-load slew-limit released-leaf

.PHONY: scan-tree-check scan-tree-fails

scan-tree-check:
	@test -f $(SCAN_TREE_ODB) || { echo "FAIL scan-tree-check: no database at $(SCAN_TREE_ODB)"; exit 1; }
	@mkdir -p $(SCAN_TREE_DIR)
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_tree_trial.tcl RUN_LOG_NAME_STEM=scan_tree \
	  TSO_SCAN_TREE_ODB=$(SCAN_TREE_ODB) TSO_SCAN_TREE_OUT=$(SCAN_TREE_DIR)/scan_tree.odb \
	  >$(SCAN_TREE_DIR)/trial.log 2>&1; \
	status=$$?; grep "^scan_enable_tree\|^scan_tree_trial\|^Error" $(SCAN_TREE_DIR)/trial.log; \
	[ $$status -eq 0 ] || { echo "FAIL scan-tree-check: see $(SCAN_TREE_DIR)/trial.log"; exit 1; }; \
	echo "PASS scan-tree-check: tree built, kept through design and setup repair, and legalised"

scan-tree-fails:
	@test -f $(SCAN_TREE_ODB) || { echo "FAIL scan-tree-fails: no database at $(SCAN_TREE_ODB)"; exit 1; }
	@mkdir -p $(SCAN_TREE_DIR)
	@for case in $(SCAN_TREE_CASES); do \
	  echo "Case $$case: building the tree on a spoiled copy of $(SCAN_TREE_ODB)"; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_tree_trial.tcl RUN_LOG_NAME_STEM=scan_tree_$$case \
	      TSO_SCAN_TREE_ODB=$(SCAN_TREE_ODB) TSO_CASE=$$case >$(SCAN_TREE_DIR)/$$case.log 2>&1; then \
	    echo "FAIL scan-tree-fails: case $$case passed"; exit 1; \
	  fi; \
	  stage=`[ $$case = released-leaf ] && echo scan_tree_trial || echo scan_enable_tree`; \
	  grep "^Case $$case" $(SCAN_TREE_DIR)/$$case.log; \
	  grep "^Error: .*$$stage:" $(SCAN_TREE_DIR)/$$case.log || \
	    { tail -n 20 $(SCAN_TREE_DIR)/$$case.log; echo "FAIL scan-tree-fails: case $$case did not stop in $$stage"; exit 1; }; \
	  echo "Case $$case: refused as expected"; \
	done; \
	echo "PASS scan-tree-fails: every spoiled database is refused"
