# four-state reset check
XCHECK_TESTS ?= core_reset registers
XCHECK_DIR ?= build/xcheck
XCHECK_PERIOD_NS ?= 0.714
SIM_THREADS ?= 4
SIM_BENCH := tb/vsr_tb_pkg.sv tb/vsr_tb.sv
SIM_MODELS := $(sort $(wildcard sim/*.sv))

.PHONY: xcheck

# Every register and the SRAM contents start unknown. The bench fails a run
# when a control output is unknown once the first reset has acted, so a run
# passes only with exit code 0 and BENCH PASS as its last verdict.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	for test in $(XCHECK_TESTS); do \
	  log=$(XCHECK_DIR)/$$test.log; \
	  poppy sim --top vsr_tb --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1 \
	    $(SIM_BENCH) $(RTL_FILES) $(SIM_MODELS) +test=$$test +period_ns=$(XCHECK_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "xcheck $$test: pass"; \
	  else \
	    echo "xcheck $$test: fail, exit code $$code, see $$log"; \
	    grep '^BENCH FAIL' $$log | head -n 5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# scan shift through every chain
SCAN_NETLIST ?= $(ECO_NETLIST)
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.tsv
SCAN_DIR ?= build/scan_sim
SCAN_THREADS ?= 2
SCAN_PERIOD_NS ?= 10
SCAN_SEED ?= 1
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

.PHONY: scan-sim

# The kit models only the RVT cells. The LVT and SLVT models are the same
# modules renamed, without the second copy of the shared primitives.
$(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v: $(SCAN_DIR)/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	awk '/^primitive/, /^endprimitive/ { next } { print }' $^ \
	  | sed -E 's/^(module +[A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$*/' > $@

$(SCAN_DIR)/chains.args: $(SCAN_CHAINS) scripts/scan_chain_args.py
	@mkdir -p $(@D)
	python3 scripts/scan_chain_args.py $< $@

# The netlist runs in four states from an unknown start, with zero delays.
# A run passes only with exit code 0 and SCAN PASS as its verdict.
scan-sim: $(SCAN_DIR)/chains.args $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	@log=$(SCAN_DIR)/scan_sim.log; \
	poppy sim --top vsr_scan_tb --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) \
	  --build-threads $(SCAN_THREADS) --seed $(SCAN_SEED) \
	  tb/vsr_scan_tb.sv $(SCAN_NETLIST) sim/fakeram_256x128.sv $(CELL_MODELS) \
	  $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v \
	  -f $(SCAN_DIR)/chains.args +period_ns=$(SCAN_PERIOD_NS) +seed=$(SCAN_SEED) > $$log 2>&1; \
	code=$$?; \
	grep -E '^(scan shift|chain|ERROR)' $$log; \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)' $$log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$verdict" = "SCAN PASS" ]; then \
	  echo "scan-sim $(SCAN_NETLIST): pass"; \
	else \
	  echo "scan-sim $(SCAN_NETLIST): fail, exit code $$code, see $$log"; \
	  exit 1; \
	fi

# bank clock gating
BANK_CLOCK_TESTS ?= reset_sweep registers
BANK_CLOCK_DIR ?= build/bank_clock
BANK_CLOCK_SOURCES ?= $(RTL_FILES)
BANK_CLOCK_CHECK ?= tb/vsr_bank_clock.sv
BANK_CLOCK_OPTIONS ?=

.PHONY: bank-clock

# The macro check is bound from its own file, so that the sign-off runs of the
# bench stay outside the design. A run passes only with exit code 0, a report
# line for each of the twelve banks and BENCH PASS as its last verdict.
bank-clock:
	@mkdir -p $(BANK_CLOCK_DIR)
	@status=0; \
	for test in $(BANK_CLOCK_TESTS); do \
	  log=$(BANK_CLOCK_DIR)/$$test.log; \
	  poppy sim --top vsr_tb --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1 $(BANK_CLOCK_OPTIONS) \
	    $(SIM_BENCH) $(BANK_CLOCK_CHECK) $(BANK_CLOCK_SOURCES) $(SIM_MODELS) \
	    +test=$$test +bank_clocks +period_ns=$(XCHECK_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  banks=$$(grep -c '^bank clock .*: [0-9]* access edges, [0-9]* idle cycles, 0 edges with ce_in low$$' $$log); \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ $$banks -eq 12 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "bank-clock $$test: pass"; \
	  else \
	    echo "bank-clock $$test: fail, exit code $$code, $$banks clean banks, see $$log"; \
	    grep '^BENCH FAIL' $$log | head -n 5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
