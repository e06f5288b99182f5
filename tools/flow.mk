# tool command lines
THREADS := 8

RUN_SYNTH = THREADS=$(THREADS) SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SDC_HELPER_DIR=/opt/signoff \
  gatesyn tools/synth.tcl

RUN_PNR = FLOW_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_splash -exit

# equivalence of the last netlist of the flow and the RTL
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below. The scan
# outputs leave the reference and a copy of the netlist, and scan_en is held
# low.
EQUIVALENCE_NETLIST ?= $(LAST_NETLIST)
EQUIVALENCE_DIR ?= $(BUILD)/eqcheck
EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_STAGES ?= $(BUILD)/synth/stages
EQCHECK_DIR := $(EQUIVALENCE_DIR)
EQCHECK_REPORT := $(EQCHECK_DIR)/report.json
EQUIVALENCE_REPORT := $(EQCHECK_REPORT)

$(EQCHECK_DIR)/inputs.md5: $(EQUIVALENCE_NETLIST) FORCE
	$(call stamp,$(EQUIVALENCE_NETLIST) $(EQUIVALENCE_RTL) tools/eqcheck.yaml,$(LANES) $(SLOW_LIBS) $(EQUIVALENCE_STAGES))

$(EQCHECK_REPORT): $(EQCHECK_DIR)/inputs.md5
	rm -rf $(EQCHECK_DIR)/in $@
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --unit-per-file \
	  --remove-port scan_out --threads $(THREADS) --findings $(EQCHECK_DIR)/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(EQUIVALENCE_RTL) 2>&1 | tee $(EQCHECK_DIR)/ref.log
	perl -0pe 's/,\s*scan_out\s*\);/);/; s/^(\s*)output \[15:0\] scan_out;/$$1wire [15:0] scan_out;/m' \
	  $(EQUIVALENCE_NETLIST) > $(EQCHECK_DIR)/in/net.v
	hints=; index=0; for stages in $(EQUIVALENCE_STAGES); do \
	  index=$$((index + 1)); cp -r $$stages $(EQCHECK_DIR)/in/stages_$$index; hints="$$hints'in/stages_$$index', "; \
	done; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),"$(lib)",)|' -e 's|,\]|]|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@HINTS@|$${hints%, }|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
