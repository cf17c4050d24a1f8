# Metal-only ECO of the routed layout

ECO_START_DIR ?= $(BUILD)/layout
ECO_DIR ?= $(BUILD)/eco/layout
ECO_PATCH ?= eco/drain_hold.toml
ECO_RECORD ?= runs/release_1_1.rst
ECO_WORK = $(ECO_DIR)/work
ECO_PYTHON = python3 scripts/eco_patch.py --platform $(PLATFORM_DIR) --lef-dir $(ECO_DIR)/lef \
  --start-def $(ECO_START_DIR)/final.def --plan $(ECO_WORK)/plan.json
ECO_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(ECO_DIR) ECO_START_DIR=$(ECO_START_DIR) ECO_WORK_DIR=$(ECO_WORK) \
  PNR_HOOKS=tools/pnr_hooks.tcl
ECO_SCRIPTS = flow/eco_metal.tcl flow/settings.tcl tools/pnr_hooks.tcl scripts/eco_patch.py scripts/def_reader.py

# Sum the inputs of each step, which reruns only when one of them changed
# The start is summed here and not named as a prerequisite, so that make never rebuilds it.
eco_sum_spares = $(ECO_START_DIR)/final.odb $(wildcard $(ECO_START_DIR)/lef/*.lef) $(ECO_SCRIPTS)
eco_sum_check = $(ECO_START_DIR)/final.def $(ECO_RECORD) $(ECO_PATCH) $(ECO_SCRIPTS)
eco_sum_finish = $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.def $(LAYOUT_SDC) $(LAYOUT_GRADE) $(ECO_SCRIPTS)
ECO_SUMS = spares check finish

.PHONY: eco-sums-always
$(foreach step,$(ECO_SUMS),$(eval $(ECO_DIR)/sums/$(step).sum: eco-sums-always))
$(ECO_DIR)/sums/%.sum:
	@mkdir -p $(@D)
	@sha256sum $(eco_sum_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Read the start's spare record and its DEF from its database
$(ECO_WORK)/spares.txt: $(ECO_DIR)/sums/spares.sum
	@mkdir -p $(ECO_WORK) $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -rf $(ECO_DIR)/lef && cp -r $(ECO_START_DIR)/lef $(ECO_DIR)/lef
	$(ECO_ENV) ECO_STEP=spares $(PNR) -log $(ECO_DIR)/logs/eco_spares.log flow/eco_metal.tcl

# Check the start and the patch
$(ECO_WORK)/plan.json: $(ECO_DIR)/sums/check.sum $(ECO_WORK)/spares.txt
	$(ECO_PYTHON) check --record $(ECO_RECORD) --patch $(ECO_PATCH) --spares $(ECO_WORK)/spares.txt \
	  --readback $(ECO_WORK)/start_readback.def > $(ECO_DIR)/logs/eco_check.log 2>&1; \
	  status=$$?; cat $(ECO_DIR)/logs/eco_check.log; exit $$status

# Write the patched DEF and the scratch DEF with every other net held
$(ECO_WORK)/scratch.def: $(ECO_WORK)/plan.json
	$(ECO_PYTHON) apply --patched $(ECO_WORK)/patched.def --scratch $@ --edits $(ECO_WORK)/edits.txt \
	  > $(ECO_DIR)/logs/eco_apply.log 2>&1; status=$$?; cat $(ECO_DIR)/logs/eco_apply.log; exit $$status

# Route the changed nets in the scratch session
$(ECO_WORK)/routed.def: $(ECO_WORK)/scratch.def
	$(ECO_ENV) ECO_STEP=route $(PNR) -log $(ECO_DIR)/logs/eco_route.log flow/eco_metal.tcl

# Splice the routed nets into the patched DEF
$(ECO_WORK)/wires.txt: $(ECO_WORK)/routed.def
	$(ECO_PYTHON) splice --patched $(ECO_WORK)/patched.def --routed $< --out $(ECO_WORK)/spliced.def --wires $@ \
	  > $(ECO_DIR)/logs/eco_splice.log 2>&1; status=$$?; cat $(ECO_DIR)/logs/eco_splice.log; exit $$status

# Apply the patch to the start's database, lay the routed wiring and compare the result
# A result whose session or comparison fails is renamed, so that no later rule takes it.
ECO_RESULTS = $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.odb
eco_reject = for file in $(ECO_RESULTS); do if [ -f $$file ]; then mv $$file $$file.failed; fi; done; exit 1
$(ECO_RESULTS) &: $(ECO_DIR)/sums/finish.sum $(ECO_WORK)/wires.txt
	rm -f $(ECO_RESULTS) $(addsuffix .failed,$(ECO_RESULTS))
	$(ECO_ENV) ECO_STEP=finish $(PNR) -log $(ECO_DIR)/logs/eco_finish.log flow/eco_metal.tcl || { $(eco_reject); }
	{ $(ECO_PYTHON) compare --result $(ECO_DIR)/final.def --report $(ECO_DIR)/reports/eco_compare.rpt && \
	  python3 scripts/eco_patch.py --platform $(PLATFORM_DIR) --lef-dir $(ECO_DIR)/lef \
	    --start-def $(ECO_WORK)/spliced.def --plan $(ECO_WORK)/plan.json compare --exact \
	    --result $(ECO_DIR)/final.def --report $(ECO_DIR)/reports/eco_splice_compare.rpt; } \
	  > $(ECO_DIR)/logs/eco_compare.log 2>&1; status=$$?; cat $(ECO_DIR)/logs/eco_compare.log; \
	  if [ $$status -ne 0 ]; then $(eco_reject); fi

# Stream the changed layout as the gds rule does
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(PLATFORM_DIR) --def $(ECO_DIR)/final.def \
	  --lef-dir $(ECO_DIR)/lef --out $@ --log $(ECO_DIR)/logs/final_gds.log

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS) $(ECO_DIR)/final.gds

# Pin the router's threads, whatever the rest of the build uses
$(ECO_WORK)/spares.txt $(ECO_WORK)/routed.def $(ECO_RESULTS): private THREADS = $(PNR_THREADS)

# List the mask layers that differ from the start's GDS
$(ECO_DIR)/reports/mask_changes.txt: $(ECO_DIR)/final.gds scripts/gds_diff.py
	$(PYTHON_EXE) scripts/gds_diff.py $(ECO_START_DIR)/final.gds $< --report $@ \
	  --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --expect $$(python3 scripts/eco_patch.py --platform $(PLATFORM_DIR) --plan $(ECO_WORK)/plan.json layers)

.PHONY: eco-mask-changes eco-stage-test
eco-mask-changes: $(ECO_DIR)/reports/mask_changes.txt

# Run the stage's checks on bad inputs, each of which must fail for its own reason
eco-stage-test: $(ECO_RESULTS)
	PYTHON_EXE=$(PYTHON_EXE) $(PYTHON_EXE) tests/eco_stage_test.py --platform $(PLATFORM_DIR) \
	  --start-dir $(ECO_START_DIR) --eco-dir $(ECO_DIR) --record $(ECO_RECORD) --out $(ECO_DIR)/test
