# The sign-off run of each database, whose netlist and parasitics the Liberty
# views are held to.
VIEWS_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/vt_recovery
VIEWS_CLOSED_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/full
VIEWS_DEF := $(VT_DEF)
CHECK_VIEWS_DIR := $(BUILD)/check_views
CHECK_VIEWS_CLOSED_DIR := $(BUILD)/check_views_closed
CHECK_VIEWS_FAULTS_DIR := $(BUILD)/check_views_faults

# A few ports of each interface, and the path through the block from
# s_vol_tuser to s_vol_tready.
VIEW_SAMPLE_PORTS := s_vol_tdata[0] s_vol_tdata[127] s_vol_tvalid s_vol_tlast s_vol_tuser>s_vol_tready \
  s_desc_data[0] s_desc_data[17] s_desc_valid s_desc_ready \
  m_blend_tdata[0] m_blend_tdata[127] m_blend_tvalid m_blend_tlast m_blend_tready \
  m_res_data[0] m_res_data[63] m_res_valid m_res_last m_res_ready \
  reg_req reg_we reg_addr[2] reg_wdata[0] reg_ack reg_rdata[0] reg_rdata[31]
# Added to each table's interpolation bound and to the drivers' difference,
# for the waveform at the pins. A view may be pessimistic by another 1% of the
# port clock's period, which costs the chip margin but hides no failure.
VIEW_TOLERANCE_PS := 1.0
VIEW_PESSIMISM_SHARE := 0.01
GDS_OUTLINE_LAYER := 235/5

.PHONY: check-views check-views-closed check-views-faults probe-output-arc check-views-inputs

# Every check runs, even when an earlier one fails.
check_views_steps = lef liberty netlist gds sdc

check-views:
	@failed=; for step in $(check_views_steps); do $(MAKE) --no-print-directory check-views-$$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; echo "check-views: all passed"

check-views-closed:
	@failed=; for step in $(check_views_steps); do $(MAKE) --no-print-directory check-views-closed-$$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "check-views-closed: failed:$$failed"; exit 1; fi; echo "check-views-closed: all passed"

# arguments: target name, views folder, check folder, DEF, sign-off run
define view_checks
.PHONY: $(1)-lef $(1)-liberty $(1)-netlist $(1)-gds $(1)-sdc

$(1)-lef: $(2)/$(TOP).lef $(4)
	@mkdir -p $(3)
	$(PYTHON) scripts/check_views/check_lef.py --top $(TOP) --def $(4) --lef $(2)/$(TOP).lef \
	  --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) > $(3)/lef.log 2>&1; status=$$$$?; cat $(3)/lef.log; exit $$$$status

# the sign-off timer on its own netlist and parasitics, one corner a session
$(3)/signoff_ss.txt: $(5)/layout/final.v $(5)/parasitics/SS.spef $(FUNC_SDC) scripts/check_views/port_timing.tcl scripts/check_views/report_paths.tcl
	@mkdir -p $(3)
	LIBERTY_FILES="$(SLOW_LIBS)" NETLIST=$(5)/layout/final.v SPEF_FILE=$(5)/parasitics/SS.spef SDC_FILE=$(FUNC_SDC) \
	  PROJECT_ROOT=$(CURDIR) SAMPLE_PORTS='$(VIEW_SAMPLE_PORTS)' REPORT_FILE=$$@ \
	  sta -no_splash -exit scripts/check_views/port_timing.tcl > $(3)/signoff_ss.log 2>&1

$(3)/signoff_ff.txt: $(5)/layout/final.v $(5)/parasitics/FF.spef $(FUNC_SDC) scripts/check_views/port_timing.tcl scripts/check_views/report_paths.tcl
	@mkdir -p $(3)
	LIBERTY_FILES="$(FAST_LIBS)" NETLIST=$(5)/layout/final.v SPEF_FILE=$(5)/parasitics/FF.spef SDC_FILE=$(FUNC_SDC) \
	  PROJECT_ROOT=$(CURDIR) SAMPLE_PORTS='$(VIEW_SAMPLE_PORTS)' REPORT_FILE=$$@ \
	  sta -no_splash -exit scripts/check_views/port_timing.tcl > $(3)/signoff_ff.log 2>&1

# the views in a wrapper, as the chip times them
$(3)/view_%.txt: $(2)/$(TOP)_%.lib $(2)/$(TOP).v $(2)/$(TOP)_func.sdc scripts/check_views/view_timing.tcl scripts/check_views/report_paths.tcl
	@mkdir -p $(3)
	LIBERTY_FILES="$$(if $$(filter ss,$$*),$(SLOW_LIBS),$(FAST_LIBS))" VIEW_LIBERTY=$$< VIEW_NETLIST=$(2)/$(TOP).v \
	  VIEW_SDC=$(2)/$(TOP)_func.sdc SAMPLE_PORTS='$(VIEW_SAMPLE_PORTS)' REPORT_FILE=$$@ \
	  sta -no_splash -exit scripts/check_views/view_timing.tcl > $(3)/view_$$*.log 2>&1

$(1)-liberty: $(3)/signoff_ss.txt $(3)/signoff_ff.txt $(3)/view_ss.txt $(3)/view_ff.txt $(4)
	$(PYTHON) scripts/check_views/check_liberty.py --top $(TOP) --def $(4) --sdc $(2)/$(TOP)_func.sdc \
	  --slow $(2)/$(TOP)_ss.lib $(3)/signoff_ss.txt $(3)/view_ss.txt --fast $(2)/$(TOP)_ff.lib $(3)/signoff_ff.txt $(3)/view_ff.txt \
	  --tolerance-ps $(VIEW_TOLERANCE_PS) --pessimism-share $(VIEW_PESSIMISM_SHARE) > $(3)/liberty.log 2>&1; \
	  status=$$$$?; cat $(3)/liberty.log; exit $$$$status

# The netlist is up to date here, so the equivalence run takes it as it is.
$(1)-netlist: $(2)/$(TOP).v
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(2)/$(TOP).v EQUIVALENCE_DIR=$(3)/equivalence -o $(2)/$(TOP).v $(6)

$(1)-gds: $(2)/$(TOP).gds $(2)/$(TOP).lef $(4)
	@mkdir -p $(3)
	$(PYTHON) scripts/check_views/check_gds.py --top $(TOP) --gds $(2)/$(TOP).gds --lef $(2)/$(TOP).lef --def $(4) \
	  --cell-lefs $(CELL_LEFS) --outline-layer $(GDS_OUTLINE_LAYER) > $(3)/gds.log 2>&1; status=$$$$?; cat $(3)/gds.log; exit $$$$status

$(1)-sdc: $(2)/$(TOP).v $(2)/$(TOP)_func.sdc $(2)/$(TOP)_shift.sdc
	@mkdir -p $(3)
	@status=0; for mode in func shift; do \
	  LIBERTY_FILES="$(SLOW_LIBS)" NETLIST=$(2)/$(TOP).v SDC_FILE=$(2)/$(TOP)_$$$$mode.sdc \
	    sta -no_splash -exit scripts/check_views/check_sdc.tcl > $(3)/sdc_$$$$mode.log 2>&1; \
	  $(PYTHON) scripts/check_views/check_sdc.py $(3)/sdc_$$$$mode.log $$$$mode || status=1; \
	done; exit $$$$status
endef

$(eval $(call view_checks,check-views,$(VIEWS_DIR),$(CHECK_VIEWS_DIR),$(VIEWS_DEF),$(VIEWS_SIGNOFF_RUN)))
$(eval $(call view_checks,check-views-closed,$(VIEWS_CLOSED_DIR),$(CHECK_VIEWS_CLOSED_DIR),$(ECO_DEF),$(VIEWS_CLOSED_SIGNOFF_RUN)))

# Every input's setup in the SS model, at the tables' first index,
# against the layout tool's own timer on the same database, parasitics and
# constraints. It reaches the ports that the sampled check leaves out.
check-views-inputs: $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_model.sdc $(VT_DB)
	@mkdir -p $(CHECK_VIEWS_DIR)
	$(PYTHON) scripts/check_views/check_input_setup.py --liberty $(VIEWS_DIR)/$(TOP)_ss.lib --sdc $(VIEWS_DIR)/$(TOP)_model.sdc \
	  --ports $(CHECK_VIEWS_DIR)/input_ports.tsv
	INPUT_DB=$(VT_DB) VIEW_LIBS="$(SLOW_LIBS)" SPEF_FILE=$(VIEWS_DIR)/$(TOP)_ss.spef MODEL_SDC=$(VIEWS_DIR)/$(TOP)_model.sdc \
	  PORTS_FILE=$(CHECK_VIEWS_DIR)/input_ports.tsv REPORT_FILE=$(CHECK_VIEWS_DIR)/input_setup.txt \
	  $(RUN_PNR) scripts/check_views/input_setup.tcl > $(CHECK_VIEWS_DIR)/input_setup.log 2>&1
	$(PYTHON) scripts/check_views/check_input_setup.py --liberty $(VIEWS_DIR)/$(TOP)_ss.lib --sdc $(VIEWS_DIR)/$(TOP)_model.sdc \
	  --timer $(CHECK_VIEWS_DIR)/input_setup.txt --tolerance-ps $(VIEW_TOLERANCE_PS) > $(CHECK_VIEWS_DIR)/input_setup_check.log 2>&1; \
	  status=$$?; cat $(CHECK_VIEWS_DIR)/input_setup_check.log; exit $$status

# damaged copies
# Each fault must make its check fail and be named in the check's output.
# The netlist's fault is named only in the equivalence report.
view_faults := lef_pin lef_obstruction liberty_clock liberty_hold netlist gds sdc_unmatched sdc_unconstrained
FAULTS_DIR := $(CHECK_VIEWS_FAULTS_DIR)
MAKE_FAULT = $(PYTHON) scripts/check_views/make_faults.py --views $(VIEWS_DIR) --top $(TOP)

define expect_failure
	@if $(1) > $(2) 2>&1; then cat $(2); echo "FAIL $(3): the check passed on the damaged copy"; exit 1; fi
	@if [ -n '$(4)' ] && ! grep -q -F -e '$(4)' $(2); then cat $(2); echo "FAIL $(3): the check failed without naming the damage"; exit 1; fi
	@echo "$(3): rejected"; if [ -n '$(4)' ]; then grep -m 3 -F -e '$(4)' $(2); fi
endef

check-views-faults:
	@failed=; for fault in $(view_faults); do $(MAKE) --no-print-directory check-views-fault-$$fault || failed="$$failed $$fault"; done; \
	  if [ -n "$$failed" ]; then echo "check-views-faults: passed on a damaged copy:$$failed"; exit 1; fi; \
	  echo "check-views-faults: every damaged copy rejected"

.PHONY: $(addprefix check-views-fault-,$(view_faults))

check-views-fault-lef_pin check-views-fault-lef_obstruction: check-views-fault-%: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DEF)
	$(MAKE_FAULT) --kind $* --output $(FAULTS_DIR)/$*.lef
	$(call expect_failure,$(PYTHON) scripts/check_views/check_lef.py --top $(TOP) --def $(VIEWS_DEF) --lef $(FAULTS_DIR)/$*.lef \
	  --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS),$(FAULTS_DIR)/$*.log,$*,$(if $(filter lef_pin,$*),pin s_vol_tdata[0],obstructions on))

check-views-fault-liberty_clock check-views-fault-liberty_hold: check-views-fault-%: $(VIEWS_DIR)/$(TOP)_ss.lib \
  $(CHECK_VIEWS_DIR)/signoff_ss.txt $(CHECK_VIEWS_DIR)/signoff_ff.txt $(CHECK_VIEWS_DIR)/view_ff.txt
	$(MAKE_FAULT) --kind $* --output $(FAULTS_DIR)/$*_ss.lib
	LIBERTY_FILES="$(SLOW_LIBS)" VIEW_LIBERTY=$(FAULTS_DIR)/$*_ss.lib VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEW_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc SAMPLE_PORTS='$(VIEW_SAMPLE_PORTS)' REPORT_FILE=$(FAULTS_DIR)/$*_view_ss.txt \
	  sta -no_splash -exit scripts/check_views/view_timing.tcl > $(FAULTS_DIR)/$*_view_ss.log 2>&1
	$(call expect_failure,$(PYTHON) scripts/check_views/check_liberty.py --top $(TOP) --def $(VIEWS_DEF) --sdc $(VIEWS_DIR)/$(TOP)_func.sdc \
	  --slow $(FAULTS_DIR)/$*_ss.lib $(CHECK_VIEWS_DIR)/signoff_ss.txt $(FAULTS_DIR)/$*_view_ss.txt \
	  --fast $(VIEWS_DIR)/$(TOP)_ff.lib $(CHECK_VIEWS_DIR)/signoff_ff.txt $(CHECK_VIEWS_DIR)/view_ff.txt \
	  --tolerance-ps $(VIEW_TOLERANCE_PS) --pessimism-share $(VIEW_PESSIMISM_SHARE),$(FAULTS_DIR)/$*.log,$*,$(if $(filter liberty_clock,$*),s_vol_tdata[5] has related clocks,FAIL ss s_vol_tdata[0]))

check-views-fault-netlist: $(VIEWS_DIR)/$(TOP).v
	$(MAKE_FAULT) --kind netlist --output $(FAULTS_DIR)/netlist.v
	$(call expect_failure,$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FAULTS_DIR)/netlist.v EQUIVALENCE_DIR=$(FAULTS_DIR)/equivalence,$(FAULTS_DIR)/netlist.log,netlist,)

check-views-fault-gds: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DEF)
	$(MAKE_FAULT) --kind gds --output $(FAULTS_DIR)/gds.gds
	$(call expect_failure,$(PYTHON) scripts/check_views/check_gds.py --top $(TOP) --gds $(FAULTS_DIR)/gds.gds --lef $(VIEWS_DIR)/$(TOP).lef \
	  --def $(VIEWS_DEF) --cell-lefs $(CELL_LEFS) --outline-layer $(GDS_OUTLINE_LAYER),$(FAULTS_DIR)/gds.log,gds,1 DEF components without their GDS instance)

check-views-fault-sdc_unmatched check-views-fault-sdc_unconstrained: check-views-fault-%: $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
	$(MAKE_FAULT) --kind $* --output $(FAULTS_DIR)/$*.sdc
	LIBERTY_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/$(TOP).v SDC_FILE=$(FAULTS_DIR)/$*.sdc \
	  sta -no_splash -exit scripts/check_views/check_sdc.tcl > $(FAULTS_DIR)/$*_sta.log 2>&1
	$(call expect_failure,$(PYTHON) scripts/check_views/check_sdc.py $(FAULTS_DIR)/$*_sta.log $*,$(FAULTS_DIR)/$*.log,$*,$(if $(filter sdc_unmatched,$*),s_vol_tvaild,scan_out[0] is unconstrained))

# The timing model of one full adder whose worst path runs through the cell's
# CON to SN arc, against the timer's own figure. It fails while the model
# leaves such paths out.
probe-output-arc:
	@mkdir -p $(BUILD)/probes
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBS="$(SLOW_LIBS)" MODEL=$(BUILD)/probes/output_arc.lib \
	  $(RUN_PNR) scripts/probes/output_arc.tcl > $(BUILD)/probes/output_arc.log 2>&1; \
	  status=$$?; grep '^output_arc:' $(BUILD)/probes/output_arc.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^output_arc: pass' $(BUILD)/probes/output_arc.log; then exit 1; fi
