FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
ECO_DEF := $(BUILD)/eco/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

.PHONY: gds views

# gds
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap
# The kit has no layout of fakeram_256x128. Its instances stay empty cells in
# the GDS, which sign-off takes as black boxes with their LEF pins.
GDS_ALLOW_EMPTY := fakeram_256x128

gds: $(FINAL_GDS)

# The GDS and the views are those of the database after the ECO.
$(ECO_DEF): $(ECO_DB)

$(FINAL_GDS): $(ECO_DEF) flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds.py --def $(ECO_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	  --layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(TOP) --output $@ 2>&1 | tee $(@D)/gds.log

# views
FUNC_SDC := constraints/vsr_func.sdc
SHIFT_SDC := constraints/vsr_shift.sdc
MODEL_SDC := $(VIEWS_DIR)/$(TOP)_model.sdc
VIEWS_SPEF := $(VIEWS_DIR)/$(TOP).spef
VIEWS_SLOW := $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_SPEF) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEWS_FAST := $(VIEWS_DIR)/$(TOP)_ff.lib
VIEWS_ENV = INPUT_DB=$(ECO_DB) VIEWS_DIR=$(VIEWS_DIR) MODEL_SDC=$(MODEL_SDC) \
  MODE_SDCS="func $(FUNC_SDC) shift $(SHIFT_SDC)"

views: $(VIEWS_SLOW) $(VIEWS_FAST)

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_SLOW) &: $(ECO_DB) $(MODEL_SDC) $(SDC_FILES) $(FLOW_SETTINGS) flow/views.tcl
	$(VIEWS_ENV) VIEW_CORNER=ss VIEW_LIBS="$(SLOW_LIBS)" $(RUN_PNR) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_ss.log

$(VIEWS_FAST): $(ECO_DB) $(VIEWS_SPEF) $(MODEL_SDC) flow/views.tcl
	$(VIEWS_ENV) VIEW_CORNER=ff VIEW_LIBS="$(FAST_LIBS)" $(RUN_PNR) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_ff.log
