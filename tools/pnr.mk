# Layout stages run by the router

LAYOUT_DIR ?= $(BUILD)/layout
PNR_THREADS ?= 8
PNR ?= laypnr -threads $(PNR_THREADS) -exit

# Run one stage's script; flow/flow.mk gives each stage its inputs
$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/sums/tools/pnr_hooks.tcl.sum
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -log $(LAYOUT_DIR)/logs/$*.log $(layout_script_$*)

# Pin the router's threads, whatever the rest of the build uses
$(LAYOUT_DIR)/%.odb: private THREADS = $(PNR_THREADS)

# Static IR estimate of the placed design
.PHONY: layout-ir
layout-ir: private THREADS = $(PNR_THREADS)
layout-ir: $(LAYOUT_DIR)/3_4_place.odb
	$(LAYOUT_ENV) PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -log $(LAYOUT_DIR)/logs/ir_estimate.log flow/ir_estimate.tcl
