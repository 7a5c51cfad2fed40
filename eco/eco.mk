# Malawi-TSO ECO revision: tail-balanced fragmentation

ECO_DIR     := $(CURDIR)/build/eco
ECO_PATCH   := eco/tail_balance.patch
ECO_RESULTS := $(FLOW_DIR)/results/asap7/malawi_tso/eco
ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
  WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)"
ECO_CORES   ?= 4

.PHONY: eco-rtl eco-synth

# Apply the patch to a copy of the base RTL
# The copy is made aside and only files whose content changed are replaced, so that synthesis does not rerun
# on dates alone.
eco-rtl:
	@rm -rf $(ECO_DIR)/patched
	@mkdir -p $(ECO_DIR)/patched/rtl $(ECO_DIR)/rtl
	cp rtl/*.sv $(ECO_DIR)/patched/rtl/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/patched <$(ECO_PATCH)
	@for file in $(ECO_DIR)/patched/rtl/*.sv; do \
	  cmp -s $$file $(ECO_DIR)/rtl/$${file##*/} || cp $$file $(ECO_DIR)/rtl/; \
	done
	@for file in $(ECO_DIR)/rtl/*.sv; do \
	  test -f $(ECO_DIR)/patched/rtl/$${file##*/} || rm $$file; \
	done

# Synthesise the ECO revision with the base flow's settings
eco-synth: eco-rtl
	$(ECO_ORFS) synth

.PHONY: eco-design eco-bench eco-compare eco-compare-fails

# Write the ECO revision's design description: its RTL copy and its bench runs
eco-design: eco-rtl
	$(PYTHON) eco/eco_design.py

# Run the ECO revision's bench runs through sign-off
eco-bench: eco-design
	signoff run signoff/malawi_tso_eco.toml --only design,bench --out build/signoff/eco_bench

# Run the base bench through the ECO revision and the base RTL in lockstep, with TAIL_BAL clear
eco-compare: eco-rtl
	$(PYTHON) eco/compare_eco.py

# Show that the comparison fails on a planted difference
eco-compare-fails: eco-rtl
	@if $(PYTHON) eco/compare_eco.py --plant; then \
	  echo "eco-compare accepted a planted difference"; exit 1; \
	else \
	  echo "eco-compare refused the planted difference, as expected"; \
	fi

# Layout of the ECO revision on the base revision's final database
# The stage reads the start database and writes the variant's own, so the base's results stay as they are. It
# stops before routing when more than ECO_LIMIT instances are added or moved. It does not build the base: make
# finish does.
ECO_START      ?= $(RESULTS_DIR)/6_final.odb
ECO_LIMIT      ?= 300
ECO_ITERATIONS ?= 6
ECO_LAYOUT     := $(ECO_DIR)/layout
ECO_LIBERTY    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*

.PHONY: eco-patch eco-layout eco-layout-fails

# Find the changed registers and copy their fan-in cones from the new netlist
eco-patch: eco-synth
	@mkdir -p $(ECO_LAYOUT)
	@test -f $(ECO_START) || { echo "eco: no start database at $(ECO_START)"; exit 1; }
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  TSO_ECO_START=$(ECO_START) TSO_ECO_NETLIST=$(ECO_LAYOUT)/start.v >$(ECO_LAYOUT)/netlist.log 2>&1
	$(PYTHON) eco/cone_patch.py --new $(ECO_RESULTS)/1_synth.v --db $(ECO_LAYOUT)/start.v \
	  --liberty "$(ECO_LIBERTY)" --tcl $(ECO_LAYOUT)/patch.tcl --report $(ECO_LAYOUT)/patch.txt --limit $(ECO_LIMIT)

# Place, repair, count, route and fill the patch, then write the final database and GDS
eco-layout: eco-patch
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout \
	  TSO_ECO_START=$(ECO_START) TSO_ECO_PATCH=$(ECO_LAYOUT)/patch.tcl TSO_ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  TSO_ECO_REPORT=$(ECO_LAYOUT)/layout.txt TSO_ECO_LIMIT=$(ECO_LIMIT) TSO_ECO_DRC=$(ECO_LAYOUT)/route_drc.rpt \
	  TSO_ECO_ROUTE_ITERATIONS=$(ECO_ITERATIONS) TSO_ECO_PLACED=$(ECO_RESULTS)/5_eco_placed.odb TSO_ROOT=$(CURDIR)
	$(PYTHON) eco/eco_chains.py $(dir $(ECO_START))scan_chains_cts.txt $(ECO_LAYOUT)/layout.txt \
	  $(ECO_RESULTS)/scan_chains_cts.txt
	cp $(basename $(ECO_START)).sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds

# Show that the stage stops when the patch is over its limit
eco-layout-fails: eco-synth
	@if $(MAKE) --no-print-directory eco-patch ECO_LIMIT=20 >$(ECO_LAYOUT)/fails.log 2>&1; then \
	  echo "eco-layout accepted a patch over a limit of 20 instances"; exit 1; \
	fi
	@grep "FAIL" $(ECO_LAYOUT)/fails.log && echo "eco-layout refused the patch over its limit, as expected"

.PHONY: eco-check eco-check-fails

# Check by simulation that every register of the ECO database loads the new netlist's next state
ECO_CHECK_ODB ?= $(ECO_RESULTS)/6_1_fill.odb

eco-check:
	@mkdir -p $(ECO_LAYOUT)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_check_netlist \
	  TSO_ECO_START=$(ECO_CHECK_ODB) TSO_ECO_NETLIST=$(ECO_LAYOUT)/check.v >$(ECO_LAYOUT)/check_netlist.log 2>&1
	$(PYTHON) eco/cone_patch.py --check --new $(ECO_RESULTS)/1_synth.v --db $(ECO_LAYOUT)/check.v --liberty "$(ECO_LIBERTY)"

# Show that the check refuses the unpatched start database
eco-check-fails:
	@if $(MAKE) --no-print-directory eco-check ECO_CHECK_ODB=$(ECO_START) >$(ECO_LAYOUT)/check_fails.log 2>&1; then \
	  echo "eco-check accepted the unpatched database"; exit 1; \
	fi
	@grep "FAIL" $(ECO_LAYOUT)/check_fails.log && echo "eco-check refused the unpatched database, as expected"

.PHONY: eco-timing

# Report the worst setup paths at SS and hold paths at FF into the cutter, on the start or the ECO database
ECO_TIMING_ODB  ?= $(ECO_RESULTS)/6_1_fill.odb
ECO_TIMING_MODE ?= func
ECO_TIMING_LOG   = $(ECO_LAYOUT)/timing_$(notdir $(basename $(ECO_TIMING_ODB)))_$(ECO_TIMING_MODE).log

eco-timing:
	@mkdir -p $(ECO_LAYOUT)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(ECO_TIMING_MODE) \
	  TSO_ECO_TIMING_ODB=$(ECO_TIMING_ODB) TSO_ECO_TIMING_MODE=$(ECO_TIMING_MODE) TSO_ROOT=$(CURDIR) \
	  >$(ECO_TIMING_LOG) 2>&1
	@grep -A200 "^eco: timing" $(ECO_TIMING_LOG) | grep -v "^\[WARNING"

.PHONY: eco-handoff

# Hand-off views of the ECO revision
# They are written as the base's, from the stage's final database and the base's SDC that the stage copies,
# and held to the base's outline and pins, so make handoff comes first. The stage runs only when its final
# database is missing, because it has no check of its own on dates. Another database, such as the stage's
# placed one, is taken as it is.
ECO_HANDOFF_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_HANDOFF_SDC ?= $(ECO_RESULTS)/6_1_fill.sdc
ECO_HANDOFF_DIR := $(CURDIR)/build/handoff_eco

eco-handoff: $(if $(filter $(ECO_RESULTS)/6_final.odb,$(ECO_HANDOFF_ODB)),$(if $(wildcard $(ECO_HANDOFF_ODB)),,eco-layout))
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(ECO_HANDOFF_ODB) HANDOFF_SDC=$(ECO_HANDOFF_SDC) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(FLOW_DIR)/handoff_eco HANDOFF_REVISION=eco \
	  HANDOFF_BASE_DIR=$(HANDOFF_DIR)

.PHONY: eco-signoff

# Build the ECO revision on the base's final database and run its whole sign-off
eco-signoff: eco-design eco-layout
	signoff run signoff/malawi_tso_eco.toml --out build/signoff/eco_full
