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
