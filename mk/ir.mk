IR_DEF ?= $(BUILD)/eco/$(TOP).def
IR_POWER ?= $(SIGNOFF_OUT)/full/power/instances.tsv
IR_SOURCES ?= signoff/vsr.sources.toml
IR_MACRO_MW ?= 2
IR_OUT ?= $(BUILD)/ir
IR_THREADS ?= 4
IR_SCALE ?=

.PHONY: ir-grid

# Static drop of each supply net at the feed points of IR_SOURCES. Each SRAM
# draws IR_MACRO_MW on top of its power in IR_POWER, as in sign-off. IR_SCALE
# takes pairs of layer and resistance factor for trials. The layout is not
# rebuilt first.
ir-grid:
	@mkdir -p $(IR_OUT)
	DEF_FILE=$(IR_DEF) POWER_FILE=$(IR_POWER) SOURCES_FILE=$(IR_SOURCES) MACRO_MW=$(IR_MACRO_MW) \
	  OUT_DIR=$(IR_OUT) RESISTANCE_SCALE="$(IR_SCALE)" \
	  openroad -threads $(IR_THREADS) -no_init -no_splash -exit scripts/ir_grid.tcl > $(IR_OUT)/ir_grid.log 2>&1; \
	  status=$$?; grep -E '^(resistance|power|drop|feed|ir_grid)|: [0-9]+ feed points' $(IR_OUT)/ir_grid.log; exit $$status
