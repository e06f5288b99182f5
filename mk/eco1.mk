# Functional ECO 1 on the recovered database: a pair whose mark was lost
# retires its descriptor. The released sources stay as they are, and the
# patches in eco/ are applied to a copy of the tree.

ECO1_BUILD ?= build/$(DESIGN)_eco1
ECO1_TREE := $(ECO1_BUILD)/tree
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb model tests sim design.json
ECO1_RTL := $(addprefix $(ECO1_TREE)/,$(sort $(wildcard rtl/*.sv)))
ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_SYNTH_SDC := eco/vsr_eco1_synth.sdc

.PHONY: eco1-tree eco1-synth

eco1-tree: $(ECO1_TREE)/applied
eco1-synth: $(ECO1_SYNTH)

# patched copy
$(ECO1_BUILD)/tree.md5: FORCE
	$(call stamp,$(ECO1_PATCHES) scripts/eco_design.py $(shell find $(ECO1_COPIED) -type f | sort),)

$(ECO1_TREE)/applied: $(ECO1_BUILD)/tree.md5
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r $(ECO1_COPIED) $(ECO1_TREE)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_TREE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO1_TREE) $(ECO1_TREE)/design_root.json
	cp $(ECO1_BUILD)/tree.md5 $@

$(ECO1_RTL): $(ECO1_TREE)/applied

# synthesis of the patched RTL, with the released script and settings, and
# the flow's constraints tightened on the stream handshake
$(ECO1_SYNTH_DIR)/inputs.md5: $(ECO1_TREE)/applied FORCE
	$(call stamp,$(ECO1_RTL) $(SDC_FILES) $(ECO1_SYNTH_SDC) tools/synth.tcl tools/synth_eco1.tcl,$(LANES) $(SLOW_LIBS) $(DONT_USE_CELLS))

$(ECO1_SYNTH): $(ECO1_SYNTH_DIR)/inputs.md5
	$(RUN_SYNTH_ECO1) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

# the level's synthesis netlist: the released synthesis with the same change
# The changed cones of the ECO copy's synthesis are planned against the
# released netlist and applied to it as the layout's plan is applied to the
# recovered database. Every unchanged cell, the multipliers among them, is
# then the one that the ECO database holds, so that equivalence compares
# like structures, and sign-off proves this netlist against the patched RTL.
ECO1_NETLIST_DIR := $(ECO1_BUILD)/netlist
ECO1_PATCHED := $(ECO1_NETLIST_DIR)/$(TOP).v

.PHONY: eco1-netlist

eco1-netlist: $(ECO1_PATCHED)

$(ECO1_NETLIST_DIR)/inputs.md5: $(SYNTH_NETLIST) $(ECO1_SYNTH) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(ECO1_SYNTH) scripts/eco_cones.py flow/eco1_netlist.tcl,$(SLOW_LIBS))

$(ECO1_PATCHED): $(ECO1_NETLIST_DIR)/inputs.md5
	python3 scripts/eco_cones.py $(addprefix --lib ,$(SLOW_LIBS)) --keep-register-kinds --start $(SYNTH_NETLIST) \
	  --synth $(ECO1_SYNTH) --tcl $(ECO1_NETLIST_DIR)/edits.tcl --report $(ECO1_NETLIST_DIR)/cones.rpt
	head -11 $(ECO1_NETLIST_DIR)/cones.rpt
	INPUT_NETLIST=$(SYNTH_NETLIST) ECO_EDITS=$(ECO1_NETLIST_DIR)/edits.tcl OUTPUT_NETLIST=$@ \
	  $(RUN_PNR) flow/eco1_netlist.tcl 2>&1 | tee $(ECO1_NETLIST_DIR)/netlist.log

# the changed cones against the recovered netlist
ECO1_STAGE := $(ECO1_BUILD)/eco
ECO1_EDITS := $(ECO1_STAGE)/edits.tcl
ECO1_DB := $(ECO1_STAGE)/$(TOP).odb
ECO1_DEF := $(ECO1_STAGE)/$(TOP).def
ECO1_NETLIST := $(ECO1_STAGE)/$(TOP).v
ECO1_GDS := $(ECO1_STAGE)/$(TOP).gds
ECO1_CHAINS := $(ECO1_STAGE)/scan_chains.tsv

.PHONY: eco1 eco1-edits

eco1: $(ECO1_DB) $(ECO1_GDS) $(ECO1_PATCHED)
eco1-edits: $(ECO1_EDITS)

$(ECO1_STAGE)/edits.md5: $(VT_NETLIST) $(ECO1_SYNTH) FORCE
	$(call stamp,$(VT_NETLIST) $(ECO1_SYNTH) scripts/eco_cones.py,$(SLOW_LIBS))

$(ECO1_EDITS): $(ECO1_STAGE)/edits.md5
	python3 scripts/eco_cones.py $(addprefix --lib ,$(SLOW_LIBS)) --start $(VT_NETLIST) --synth $(ECO1_SYNTH) \
	  --tcl $@ --report $(ECO1_STAGE)/cones.rpt
	cat $(ECO1_STAGE)/cones.rpt | head -8

$(ECO1_STAGE)/inputs.md5: $(VT_DB) $(ECO1_EDITS) FORCE
	$(call stamp,$(VT_DB) $(ECO1_EDITS) $(BUILD)/place/scan_chains.tsv $(VT_SDCS) $(FLOW_SETTINGS) flow/setup.tcl flow/eco1.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(PNR_DONT_USE))

$(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_CHAINS): $(ECO1_DB)

$(ECO1_DB): $(ECO1_STAGE)/inputs.md5
	STAGE_DIR=$(ECO1_STAGE) INPUT_DB=$(VT_DB) ECO_EDITS=$(ECO1_EDITS) START_CHAINS=$(BUILD)/place/scan_chains.tsv \
	  MODE_SDCS="func $(FUNC_SDC) shift $(SHIFT_SDC)" FAST_SCENE_LIBS="$(FAST_LIBS)" \
	  $(RUN_PNR) flow/eco1.tcl 2>&1 | tee $(ECO1_STAGE)/eco1.log

ECO1_PICTURE := $(ECO1_STAGE)/$(TOP).png

$(ECO1_PICTURE): $(ECO1_DEF) flow/picture.tcl
	DEF_FILE=$(ECO1_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(ECO1_STAGE)/picture.log

$(ECO1_GDS): $(ECO1_DEF) flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO1_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	  --layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(TOP) --output $@ 2>&1 | tee $(ECO1_STAGE)/gds.log

# the project's own checks on the ECO level
ECO1_BENCH := $(ECO1_TREE)/tb/vsr_tb_pkg.sv $(ECO1_TREE)/tb/vsr_tb.sv
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml

.PHONY: eco1-bench eco1-xcheck eco1-bank-clock eco1-equivalence eco1-early eco1-scan-sim eco1-vt-mix eco1-chains

eco1-bench: $(ECO1_TREE)/applied
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_eco1

eco1-xcheck: $(ECO1_TREE)/applied
	$(MAKE) xcheck RTL_FILES="$(ECO1_RTL)" SIM_BENCH="$(ECO1_BENCH)" XCHECK_DIR=$(ECO1_BUILD)/xcheck

# Every test runs with the bank check bound, which also counts each bank's
# accesses against the specification's table.
ECO1_BANK_TESTS := workload stalls registers core_reset reg_reset reset_sweep errors framing recovery lost_mark

eco1-bank-clock: $(ECO1_TREE)/applied
	$(MAKE) bank-clock BANK_CLOCK_TESTS="$(ECO1_BANK_TESTS)" BANK_CLOCK_SOURCES="$(ECO1_RTL)" SIM_BENCH="$(ECO1_BENCH)" \
	  BANK_CLOCK_CHECK=$(ECO1_TREE)/tb/vsr_bank_clock.sv BANK_CLOCK_DIR=$(ECO1_BUILD)/bank_clock

# the ECO netlist against the patched RTL
# Its new cones come from the ECO copy's synthesis and the rest from the
# released one, so the stages of both guide the proof.
eco1-equivalence: $(ECO1_NETLIST)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(ECO1_NETLIST) EQUIVALENCE_DIR=$(ECO1_BUILD)/equivalence \
	  EQUIVALENCE_RTL="$(ECO1_RTL)" EQUIVALENCE_STAGES="$(ECO1_SYNTH_DIR)/stages $(BUILD)/synth/stages"

eco1-early: $(ECO1_DEF) $(ECO1_PATCHED) $(ECO1_TREE)/applied
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --early $(ECO1_DEF) --out $(SIGNOFF_OUT)/early_eco1

eco1-scan-sim: $(ECO1_NETLIST) $(ECO1_CHAINS)
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO1_NETLIST) SCAN_CHAINS=$(ECO1_CHAINS) SCAN_DIR=$(ECO1_BUILD)/scan_sim

# the specification's Vt bars hold after the ECO too
eco1-vt-mix: $(ECO1_DB)
	@mkdir -p $(SIGNOFF_OUT)
	tclsh scripts/vt_mix.tcl -min-rvt $(VT_MIN_RVT) $(addprefix -lef ,$(CELL_LEFS)) $(ECO1_DEF) > $(SIGNOFF_OUT)/vt_mix_eco1.log 2>&1; \
	  status=$$?; cat $(SIGNOFF_OUT)/vt_mix_eco1.log; exit $$status

eco1-chains: $(ECO1_DB)
	$(MAKE) check-floorplan PLACED_DEF=$(ECO1_DEF) REQUIRE_CHAINS=1 SIGNOFF_OUT=$(SIGNOFF_OUT)/floorplan_eco1
