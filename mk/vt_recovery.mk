# Vt recovery on the closed database, an ECO that changes only cell flavours

VT_INPUT_DB ?= $(ECO_DB)
VT_BUILD ?= build/$(DESIGN)_vt
VT_DB := $(VT_BUILD)/$(TOP).odb
VT_DEF := $(VT_BUILD)/$(TOP).def
VT_NETLIST := $(VT_BUILD)/$(TOP).v
VT_GDS := $(VT_BUILD)/$(TOP).gds
VT_PICTURE := $(VT_BUILD)/$(TOP).png
VT_MIN_RVT := 35
VT_SIGNOFF_CONFIG := signoff/$(DESIGN)_vt_recovery.toml

TYPICAL_LIBS := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib

VT_SDCS = $(FUNC_SDC) $(SHIFT_SDC)

# setup.tcl would set up its two flow corners from FAST_LIBS, so the fast
# libraries reach the recovery's scenes under another name.
VT_ENV = STAGE_DIR=$(VT_BUILD) INPUT_DB=$(VT_INPUT_DB) ROUTER_REPORT=$(BUILD)/eco/drc.rpt \
  MODE_SDCS="func $(FUNC_SDC) shift $(SHIFT_SDC)" \
  TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_SCENE_LIBS="$(FAST_LIBS)"

.PHONY: vt-recovery vt-mix-recovery vt-equivalence vt-early check-route-recovery check-clock-recovery chains-recovery scan-sim-recovery

vt-recovery: $(VT_DB) $(VT_GDS)

$(VT_BUILD)/inputs.md5: $(VT_INPUT_DB) FORCE
	$(call stamp,$(VT_INPUT_DB) $(VT_SDCS) $(FLOW_SETTINGS) flow/setup.tcl flow/vt_recovery.tcl,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(PNR_DONT_USE))

$(VT_DEF) $(VT_NETLIST): $(VT_DB)

$(VT_DB): $(VT_BUILD)/inputs.md5
	$(VT_ENV) $(RUN_PNR) flow/vt_recovery.tcl 2>&1 | tee $(VT_BUILD)/vt_recovery.log

$(VT_GDS): $(VT_DEF) flow/gds.py
	$(PYTHON) flow/gds.py --def $(VT_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	  --layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(TOP) --output $@ 2>&1 | tee $(VT_BUILD)/gds.log

$(VT_PICTURE): $(VT_DEF) flow/picture.tcl
	DEF_FILE=$(VT_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(VT_BUILD)/picture.log

# The Vt mix after recovery, with the specification's least RVT share.
vt-mix-recovery: $(VT_DB)
	@mkdir -p $(SIGNOFF_OUT)
	tclsh scripts/vt_mix.tcl -min-rvt $(VT_MIN_RVT) $(addprefix -lef ,$(CELL_LEFS)) $(VT_DEF) > $(SIGNOFF_OUT)/vt_mix_recovery.log 2>&1; \
	  status=$$?; cat $(SIGNOFF_OUT)/vt_mix_recovery.log; exit $$status

# the recovered netlist against the RTL
vt-equivalence: $(VT_NETLIST)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(VT_NETLIST) EQUIVALENCE_DIR=$(VT_BUILD)/equivalence

# constraints and taps of the recovery level, on its DEF
vt-early: $(VT_DEF)
	$(SIGNOFF) run $(VT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(VT_DEF) --out $(SIGNOFF_OUT)/early_vt

# route, clock and chain figures of the delivered database
check-route-recovery: $(VT_DB)
	python3 scripts/check_route.py $(VT_BUILD)/route_checks.rpt signoff/pending vsr_vt_recovery

check-clock-recovery: $(VT_DB)
	python3 scripts/check_clock.py $(VT_BUILD)/clock_arrivals.tsv

chains-recovery: $(VT_DB)
	$(MAKE) check-floorplan PLACED_DEF=$(VT_DEF) REQUIRE_CHAINS=1 SIGNOFF_OUT=$(SIGNOFF_OUT)/floorplan_recovery

scan-sim-recovery: $(VT_NETLIST)
	$(MAKE) scan-sim SCAN_NETLIST=$(VT_NETLIST) SCAN_DIR=build/scan_sim_recovery
