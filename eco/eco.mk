# Malawi-TSO ECO revision: tail-balanced fragmentation

ECO_DIR     := $(CURDIR)/build/eco
ECO_PATCH   := eco/tail_balance.patch
ECO_RESULTS := $(FLOW_DIR)/results/asap7/malawi_tso/eco
ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
  WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)"
ECO_CORES   ?= 4

.PHONY: eco-rtl eco-synth

# Apply the patch to a copy of the base RTL
eco-rtl:
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)/rtl
	cp rtl/*.sv $(ECO_DIR)/rtl/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) <$(ECO_PATCH)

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
