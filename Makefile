SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := vsr
TOP := vsr_top
LANES ?= 2
BUILD := build/$(DESIGN)

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/vsr_flow.sdc
FLOW_SETTINGS := flow/settings.tcl

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := R L SL
SLOW_LIBS := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
FAST_LIBS := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Synthesis maps every register to DFFHQN, which has a scan twin, and leaves
# out the platform's weak cells. Layout may size the SDFH flops of the swap.
COMMON_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE_CELLS := $(COMMON_DONT_USE) SDFH*
PNR_DONT_USE := $(COMMON_DONT_USE)

export TOP LANES FLOW_SDC FLOW_SETTINGS PLATFORM_DIR SLOW_LIBS TECH_LEF CELL_LEFS DONT_USE_CELLS PNR_DONT_USE

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb
PLACE_PICTURE := $(BUILD)/place/$(TOP).png
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ROUTE_NETLIST := $(BUILD)/route/$(TOP).v
ECO_DB := $(BUILD)/eco/$(TOP).odb
ECO_NETLIST := $(BUILD)/eco/$(TOP).v
LAST_NETLIST := $(ECO_NETLIST)

# Every bank clock run binds the bank check, which also counts each bank's
# accesses against the specification's table.
BANK_CLOCK_TESTS := workload stalls registers core_reset reg_reset reset_sweep errors framing recovery lost_mark

include tools/flow.mk
include tools/sim.mk
-include mk/signoff.mk
include mk/ir.mk
include mk/vt_recovery.mk
include mk/views.mk
include mk/check_views.mk

.PHONY: synth floorplan place cts route eco picture readme-picture ir-sources equivalence model-test ci clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) $(PLACE_PICTURE)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
picture: $(PLACE_PICTURE)

# A stage runs again when the content of its inputs or settings changes: each
# stamp holds their sums and is rewritten only when these differ. The sums go
# to a file of the shell's own, because CI runs two groups of steps at once.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

$(BUILD)/synth/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(LANES) $(SLOW_LIBS) $(DONT_USE_CELLS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.md5
	$(RUN_SYNTH) 2>&1 | tee $(BUILD)/synth/synth.log

$(BUILD)/floorplan/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SETTINGS) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,$(SLOW_LIBS) $(PNR_DONT_USE))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.md5
	STAGE_DIR=$(@D) INPUT_NETLIST=$(SYNTH_NETLIST) $(RUN_PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(BUILD)/place/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FILES) $(FLOW_SETTINGS) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl,$(SLOW_LIBS) $(PNR_DONT_USE))

$(PLACE_NETLIST) $(BUILD)/place/scan_chains.tsv: $(PLACE_DB)

$(PLACE_DB): $(BUILD)/place/inputs.md5
	STAGE_DIR=$(@D) INPUT_DB=$(FLOORPLAN_DB) $(RUN_PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(PLACE_PICTURE): $(PLACE_DB) flow/picture.tcl
	DEF_FILE=$(BUILD)/place/$(TOP).def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

# The small copy for the README is scaled down from the full picture of the
# layout that the chip takes, because the layout viewer leaves out cells that
# are under a pixel wide.
readme-picture: $(VT_PICTURE)
	magick $(VT_PICTURE) -resize 640x -colors 64 doc/images/vsr_routed.png

# The clock tree and routing stages time both corners.
$(BUILD)/cts/inputs.md5: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FILES) $(FLOW_SETTINGS) flow/setup.tcl flow/cts.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(PNR_DONT_USE))

$(CTS_DB): $(BUILD)/cts/inputs.md5
	STAGE_DIR=$(@D) INPUT_DB=$(PLACE_DB) FAST_LIBS="$(FAST_LIBS)" $(RUN_PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(BUILD)/route/inputs.md5: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_FILES) $(FLOW_SETTINGS) flow/setup.tcl flow/route.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(PNR_DONT_USE))

$(ROUTE_NETLIST): $(ROUTE_DB)

$(ROUTE_DB): $(BUILD)/route/inputs.md5
	STAGE_DIR=$(@D) INPUT_DB=$(CTS_DB) FAST_LIBS="$(FAST_LIBS)" $(RUN_PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log

# The ECO on the routed database times both modes of sign-off at both
# corners. The fast libraries reach its scenes under another name, so that
# setup.tcl leaves the flow's two corners out.
$(BUILD)/eco/inputs.md5: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC_FILES) $(FLOW_SETTINGS) flow/setup.tcl flow/eco.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(PNR_DONT_USE))

$(ECO_NETLIST): $(ECO_DB)

$(ECO_DB): $(BUILD)/eco/inputs.md5
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTE_DB) MODE_SDCS="func $(FUNC_SDC) shift $(SHIFT_SDC)" FAST_SCENE_LIBS="$(FAST_LIBS)" \
	  $(RUN_PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# The IR feed points must lie on the M9 straps, so they are written again
# whenever the grid moves.
ir-sources: $(PLACE_DB)
	python3 scripts/ir_sources.py $(BUILD)/place/$(TOP).def signoff/vsr.sources.toml

equivalence: $(EQUIVALENCE_REPORT)

# reference model and its framing rules
model-test:
	python3 -m unittest discover -s model

# Each step of CI runs even where an earlier one failed, and the count comes
# from the steps themselves. Three groups run side by side: the simulations
# and then the equivalence proofs, the layout chain of both levels, and the
# checks of each level's layout. A proof or a check waits for the layout
# step that makes its input, so that no two makes build one stage at once,
# and it fails unrun where that step failed. Each log is printed once all
# groups are done.
CI_SIM_STEPS := model-test bench xcheck bank-clock
CI_PROOF_STEPS := equivalence:eco vt-equivalence:vt-recovery
CI_LAYOUT_STEPS := eco vt-recovery
CI_CHECK_STEPS := early:eco check-chains:eco vt-mix:eco vt-mix-eco:eco check-route:eco check-clock:eco scan-sim:eco \
  vt-mix-recovery:vt-recovery vt-early:vt-recovery check-route-recovery:vt-recovery check-clock-recovery:vt-recovery \
  chains-recovery:vt-recovery scan-sim-recovery:vt-recovery
ci_names = $(foreach pair,$(1),$(firstword $(subst :, ,$(pair))))
CI_STEPS := $(CI_SIM_STEPS) $(call ci_names,$(CI_PROOF_STEPS)) $(CI_LAYOUT_STEPS) $(call ci_names,$(CI_CHECK_STEPS))
CI_DIR := build/ci

define ci_step
if $(MAKE) $(1) > $(CI_DIR)/$(1).log 2>&1; then echo pass > $(CI_DIR)/$(1).result; else echo fail > $(CI_DIR)/$(1).result; fi
endef

# argument: pairs of step and awaited layout step
define ci_after
for pair in $(1); do \
  step=$${pair%%:*}; awaited=$${pair##*:}; \
  while [ ! -e $(CI_DIR)/$$awaited.result ]; do sleep 20; done; \
  if [ "$$(cat $(CI_DIR)/$$awaited.result)" = pass ]; then $(call ci_step,$$step); \
  else echo "not run: $$awaited failed" > $(CI_DIR)/$$step.log; echo fail > $(CI_DIR)/$$step.result; fi; \
done
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	( for step in $(CI_SIM_STEPS); do $(call ci_step,$$step); done; $(call ci_after,$(CI_PROOF_STEPS)) ) & \
	( for step in $(CI_LAYOUT_STEPS); do $(call ci_step,$$step); done ) & \
	( $(call ci_after,$(CI_CHECK_STEPS)) ); \
	wait; \
	passed=0; failed=0; missed=; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; cat $(CI_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${missed:+ ($$missed )}, $$(( ($$(date +%s) - start) / 60 )) min"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
