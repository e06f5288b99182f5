SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff
PLACED_DEF ?= $(BUILD)/place/$(TOP).def
VT_MIX_LOG ?= vt_mix.log

.PHONY: bench early check-floorplan check-chains vt-mix vt-mix-eco check-route check-clock

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early: $(PLACE_DB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Before the chains are stitched the chain item reads N/A. REQUIRE_CHAINS=1 makes that a failure.
check-floorplan: $(PLACE_DB)
	@mkdir -p $(SIGNOFF_OUT)
	REQUIRE_CHAINS=$(REQUIRE_CHAINS) DEF_FILE=$(PLACED_DEF) START_FILE=$(BUILD)/floorplan/start_utilization.rpt LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" FLOW_SETTINGS=$(FLOW_SETTINGS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SIGNOFF_OUT)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(SIGNOFF_OUT)/check_floorplan.log; exit $$status

check-chains: $(PLACE_DB)
	$(MAKE) check-floorplan REQUIRE_CHAINS=1

vt-mix: $(PLACE_DB)
	@mkdir -p $(SIGNOFF_OUT)
	tclsh scripts/vt_mix.tcl $(VT_MIX_ARGS) $(addprefix -lef ,$(CELL_LEFS)) $(PLACED_DEF) > $(SIGNOFF_OUT)/$(VT_MIX_LOG) 2>&1; \
	  status=$$?; cat $(SIGNOFF_OUT)/$(VT_MIX_LOG); exit $$status

vt-mix-eco: $(ECO_DB)
	$(MAKE) vt-mix PLACED_DEF=$(BUILD)/eco/$(TOP).def VT_MIX_LOG=vt_mix_eco.log

# Unrouted nets, router violations and negative slack fail unless signoff/pending lists them.
# The ECO's report covers both modes at both corners.
check-route: $(ECO_DB)
	python3 scripts/check_route.py $(BUILD)/eco/route_checks.rpt signoff/pending vsr

# Insertion delay and skew of clk_core at the slow corner, over register and SRAM clock pins.
check-clock: $(ROUTE_DB)
	python3 scripts/check_clock.py $(BUILD)/route/clock_arrivals.tsv

# The whole sign-off and the project's own scripts, each run even when an
# earlier one fails, so that one pass lists every miss. The Vt recovery level
# follows the closed design's.
.PHONY: signoff
signoff: $(ECO_DB)
	$(MAKE) gds
	@status=0; \
	for target in xcheck bank-clock scan-sim check-clock check-route vt-mix vt-mix-eco; do \
	  $(MAKE) $$target || status=1; \
	done; \
	$(MAKE) check-floorplan REQUIRE_CHAINS=1 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) vt-recovery || status=1; \
	for target in vt-mix-recovery check-route-recovery check-clock-recovery chains-recovery scan-sim-recovery; do \
	  $(MAKE) $$target || status=1; \
	done; \
	$(SIGNOFF) run $(VT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vt_recovery || status=1; \
	exit $$status
