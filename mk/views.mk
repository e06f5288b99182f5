FINAL_DIR := $(BUILD)/final
ECO_DEF := $(BUILD)/eco/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

.PHONY: gds views views-closed

# gds
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap
# The kit has no layout of fakeram_256x128. Its instances stay empty cells in
# the GDS, which sign-off takes as black boxes with their LEF pins.
GDS_ALLOW_EMPTY := fakeram_256x128

gds: $(FINAL_GDS)

# The GDS is that of the closed database after the ECO.
$(ECO_DEF): $(ECO_DB)

$(FINAL_GDS): $(ECO_DEF) flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds.py --def $(ECO_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
	  --layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(TOP) --output $@ 2>&1 | tee $(@D)/gds.log

# views
# The chip takes the design after the Vt recovery, so make views writes the
# recovered database's views. The closed database's views have a target of
# their own. VT_DB, VT_DEF and VT_GDS come from mk/vt_recovery.mk, which must be
# included first.

FUNC_SDC := constraints/vsr_func.sdc
SHIFT_SDC := constraints/vsr_shift.sdc
VIEWS_DIR := $(BUILD)/views
VIEWS_CLOSED_DIR := $(BUILD)/views_closed
view_files = $(addprefix $(1)/$(TOP),_ss.lib _ff.lib _ss.spef _ff.spef .lef .v .gds _func.sdc _shift.sdc)

views: $(call view_files,$(VIEWS_DIR))
views-closed: $(call view_files,$(VIEWS_CLOSED_DIR))

# arguments: views folder, database, its DEF and its GDS
define view_rules
$(1)/$(TOP)_model.sdc: $(FUNC_SDC)
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/$(TOP)_ss.spef: $(3) flow/views.tcl
	@mkdir -p $$(@D)
	VIEW_STEP=parasitics INPUT_DEF=$(3) VIEWS_DIR=$(1) \
	  openroad -no_init -no_splash -threads $$(THREADS) -exit flow/views.tcl 2>&1 | tee $(1)/parasitics.log

$(1)/$(TOP)_ss.lib $(1)/$(TOP).lef $(1)/$(TOP).v $(1)/$(TOP)_func.sdc $(1)/$(TOP)_shift.sdc &: \
  $(2) $(1)/$(TOP)_ss.spef $(1)/$(TOP)_model.sdc $(SDC_FILES) $(FLOW_SETTINGS) flow/views.tcl
	VIEW_STEP=ss INPUT_DB=$(2) VIEWS_DIR=$(1) MODEL_SDC=$(1)/$(TOP)_model.sdc MODE_SDCS="func $(FUNC_SDC) shift $(SHIFT_SDC)" \
	  VIEW_LIBS="$(SLOW_LIBS)" $$(RUN_PNR) flow/views.tcl 2>&1 | tee $(1)/views_ss.log

$(1)/$(TOP)_ff.lib: $(2) $(1)/$(TOP)_ss.spef $(1)/$(TOP)_model.sdc flow/views.tcl
	VIEW_STEP=ff INPUT_DB=$(2) VIEWS_DIR=$(1) MODEL_SDC=$(1)/$(TOP)_model.sdc \
	  VIEW_LIBS="$(FAST_LIBS)" $$(RUN_PNR) flow/views.tcl 2>&1 | tee $(1)/views_ff.log

# The kit has one set of extraction rules, so the FF parasitics are the same
# extraction as the SS ones.
$(1)/$(TOP)_ff.spef: $(1)/$(TOP)_ss.spef
	ln -sf $$(notdir $$<) $$@

$(1)/$(TOP).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call view_rules,$(VIEWS_DIR),$(VT_DB),$(VT_DEF),$(VT_GDS)))
$(eval $(call view_rules,$(VIEWS_CLOSED_DIR),$(ECO_DB),$(ECO_DEF),$(FINAL_GDS)))
