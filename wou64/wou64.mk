# Release 2.0: the 64-slot derivative, made from the released sources

W64_BUILD ?= $(BUILD)/wou64
# Synthesis and layout repeat exactly only at one thread count, so the
# derivative's are pinned, whatever the rest of the build uses
W64_THREADS = 8
W64_SRC = $(W64_BUILD)/src
# The release 1.2 patches first, then the derivative's own
W64_SOURCE_PATCHES = eco/rtl.patch eco/bench.patch wou64/rtl.patch wou64/bench.patch
W64_COPIED = Makefile design.json rtl tb model macros tools constraints scripts signoff flow tests eco wou64

# Copy the sources and apply the patches
# Only files whose content changed are written into the copy, so that an edit
# elsewhere in the checkout doesn't make synthesis run again.
# The copy holds the whole build, so that its bench runs the patched bench.mk
# too. The derivative's design.json names the copy's files from the checkout's
# root, as its sign-off configuration reads it.
W64_STAMP = $(W64_SRC)/.patched
$(W64_STAMP): $(W64_SOURCE_PATCHES) $(shell find $(W64_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null) \
		scripts/eco_design.py
	rm -rf $(W64_SRC).new
	mkdir -p $(W64_SRC).new
	cp -r $(W64_COPIED) $(W64_SRC).new/
	for patch in $(W64_SOURCE_PATCHES); do \
	  echo "wou64: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(W64_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude .patched $(W64_SRC).new/ $(W64_SRC)/
	rm -rf $(W64_SRC).new
	python3 scripts/eco_design.py --design $(W64_SRC)/design.json --prefix $(W64_SRC) --out $(W64_BUILD)/design.json
	touch $@

.PHONY: wou64-src wou64-synth wou64-bench wou64-equiv wou64-equiv-place
wou64-src: $(W64_STAMP)

# Synthesis of the derivative's RTL; its slot count stands in its own wou.sv
W64_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed 's|[^ ]*|$(W64_SRC)/&|g')
W64_SYNTH_DIR = $(W64_BUILD)/synth
W64_NETLIST = $(W64_SYNTH_DIR)/wou_synth.v
wou64-synth: $(W64_STAMP)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(W64_SYNTH_DIR) RTL_FILES="$(W64_RTL_FILES)" THREADS=$(W64_THREADS)

# Run the derivative's bench in the copy
wou64-bench: $(W64_STAMP)
	$(MAKE) --no-print-directory -C $(W64_SRC) bench BUILD=$(abspath $(W64_BUILD))/src_build

# Layout of the derivative: the flow's stages with the derivative's settings
W64_LAYOUT_DIR = $(W64_BUILD)/layout
W64_SETTINGS = wou64/settings.tcl
W64_LAYOUT_VARS = LAYOUT_DIR=$(W64_LAYOUT_DIR) LAYOUT_NETLIST=$(W64_NETLIST) LAYOUT_SETTINGS=$(W64_SETTINGS)
W64_LAYOUT_TARGETS = floorplan place-global place placed-paths cts global-route detail-route route-repair eco fill gds layout-ir
.PHONY: $(addprefix wou64-,$(W64_LAYOUT_TARGETS)) wou64-layout-image wou64-route-image wou64-layout-check
$(addprefix wou64-,$(W64_LAYOUT_TARGETS)): wou64-%: wou64-synth
	$(MAKE) --no-print-directory $* $(W64_LAYOUT_VARS) THREADS=$(W64_THREADS)

# The settings source the clock entry's script, so every stage reads it too
W64_CLOCK_ENTRY = wou64/clock_entry.tcl
$(foreach stage,$(LAYOUT_STAGES),$(W64_LAYOUT_DIR)/$(stage).odb): $(W64_LAYOUT_DIR)/sums/$(W64_CLOCK_ENTRY).sum

wou64-layout-image: wou64-place
	$(MAKE) --no-print-directory layout-image $(W64_LAYOUT_VARS) THREADS=$(W64_THREADS) LAYOUT_IMAGE=runs/wou64_place.png
wou64-route-image: wou64-fill
	$(MAKE) --no-print-directory route-image $(W64_LAYOUT_VARS) THREADS=$(W64_THREADS) ROUTE_IMAGE=runs/wou64_route.png

# The floorplan check on the placed derivative, against its own settings
W64_CHECK_DEF ?= $(W64_LAYOUT_DIR)/3_4_place.def
# and a row within reach of each clock pin for its entry buffer; the channel above the island
# is checked on legal placements only, since global placement leaves cells in blocked areas
W64_ENTRY_CHANNEL = $(if $(filter %3_1_gplace.def %3_2_stitch.def,$(W64_CHECK_DEF)),,--channel)
wou64-layout-check:
	python3 scripts/check_floorplan.py --def $(W64_CHECK_DEF) --settings $(W64_SETTINGS) --settings flow/settings.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) python3 wou64/check_clock_entry.py --def $(W64_CHECK_DEF) $(W64_ENTRY_CHANNEL)

# The layout of release 2.1, against the digest of run record Clock entry of the derivative
W64_RELEASE_DEF_SHA256 = 52248cb54f6ab2677cbb892ee0e026c05fda0bcb76b6e8df00cec18c8cc55d31
.PHONY: wou64-digest
wou64-digest:
	@found=$$(sha256sum $(W64_LAYOUT_DIR)/final.def 2>/dev/null | cut -d' ' -f1); \
	if [ "$$found" = "$(W64_RELEASE_DEF_SHA256)" ]; then echo "wou64-digest: $(W64_LAYOUT_DIR)/final.def sha256 $$found, as recorded"; \
	else echo "wou64-digest: FAIL: $(W64_LAYOUT_DIR)/final.def sha256 $${found:-missing}, recorded $(W64_RELEASE_DEF_SHA256)"; exit 1; fi

# Equivalence of the derivative's netlists with its RTL
wou64-equiv: wou64-synth
	$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(W64_NETLIST) EQUIV_DIR=$(W64_BUILD)/equiv \
	  RTL_FILES="$(W64_RTL_FILES)" EQUIV_STAGES=$(W64_SYNTH_DIR)/stages
W64_PLACE_NETLIST ?= $(W64_LAYOUT_DIR)/3_4_place.v
wou64-equiv-place:
	$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(W64_PLACE_NETLIST) EQUIV_DIR=$(W64_BUILD)/equiv_place \
	  RTL_FILES="$(W64_RTL_FILES)" EQUIV_REMOVE_PORTS=scan_out EQUIV_STAGES=$(wildcard $(W64_SYNTH_DIR)/stages)

# Own checks of the derivative's layout
# The four-state check runs on the derivative's RTL. The planned cell count is
# the plan's placed figure at 64 slots without taps and spares, corrected from
# the first synthesis by release 1.2's ratio of placed to synthesized cells.
# The registers that the derivative leaves ungated are listed in wou64/ on top
# of release 1.1's list.
W64_PLANNED_CELLS = 76200
W64_UNGATED = $(W64_BUILD)/ungated_registers.txt
$(W64_UNGATED): signoff/ungated_registers.txt wou64/ungated_registers.txt
	@mkdir -p $(@D)
	cat $^ > $@

W64_CHECK_VARS = CHECKS_DIR=$(W64_BUILD)/checks CHECK_LAYOUT_DIR=$(W64_LAYOUT_DIR) SCAN_DIR=$(W64_BUILD)/checks/scan \
  PLANNED_CELLS=$(W64_PLANNED_CELLS) CHECK_SETTINGS="$(W64_SETTINGS) flow/settings.tcl" \
  XCHECK_RTL="$(W64_RTL_FILES)" XCHECK_DIR=$(W64_BUILD)/checks/xcheck CHECK_UNGATED=$(W64_UNGATED)
.PHONY: wou64-own-checks wou64-worst-paths wou64-handoff wou64-handoff-views wou64-signoff
wou64-own-checks: $(W64_STAMP) $(W64_UNGATED)
	$(MAKE) --no-print-directory own-checks $(W64_CHECK_VARS)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 wou64/check_clock_entry.py --def $(W64_LAYOUT_DIR)/final.def --channel

wou64-worst-paths:
	$(MAKE) --no-print-directory worst-paths $(W64_CHECK_VARS)

# Hand-off views of the derivative, in a folder of their own
W64_HANDOFF_DIR = $(W64_BUILD)/handoff
wou64-handoff:
	$(MAKE) --no-print-directory handoff-limit CHECK_LAYOUT_DIR=$(W64_LAYOUT_DIR) HANDOFF_DIR=$(W64_HANDOFF_DIR)

wou64-handoff-views:
	$(MAKE) --no-print-directory handoff-views CHECK_LAYOUT_DIR=$(W64_LAYOUT_DIR) HANDOFF_DIR=$(W64_HANDOFF_DIR) \
	  HANDOFF_COMMITTED=handoff/wou64

# Trace the largest SS model arcs that the model comparison leaves unmatched
# Any hand-off folder of the derivative can be given as HANDOFF_DIR. The trace
# reads the folder's layout, parasitics, model constraints and comparison, and
# writes reports/model_arcs_SS.rpt and logs/model_arcs_SS.log there.
W64_MODEL_ARCS ?= 3
.PHONY: wou64-model-arcs
wou64-model-arcs: HANDOFF_DIR = $(W64_HANDOFF_DIR)
wou64-model-arcs:
	@mkdir -p $(HANDOFF_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=SS HANDOFF_MODEL_HOOKS=$(HANDOFF_MODEL_HOOKS) \
	  MODEL_ARC_COUNT=$(W64_MODEL_ARCS) $(PNR) scripts/model_arc_trace.tcl > $(HANDOFF_DIR)/logs/model_arcs_SS.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/model_arcs_SS.log; echo "wou64: model arc trace failed, see $(HANDOFF_DIR)/logs/model_arcs_SS.log"; exit 1; }
	@grep '^model_arc_trace:' $(HANDOFF_DIR)/logs/model_arcs_SS.log

# Whole sign-off of the derivative on its own configuration
W64_SIGNOFF_OUT ?= $(BUILD)/signoff/wou64
wou64-signoff:
	signoff run signoff/wou64.toml --record -j $(CHECK_THREADS) --out $(W64_SIGNOFF_OUT)

# Formal proofs of the derivative: reset and the searches, the slot counts, mutant 1
include wou64/proofs.mk
include wou64/proofs_mutant1.mk

# The reset proofs and the PASID gate's pair, which take under a minute each
W64_PROOFS_RESET = $(filter reset_% lines_% pasid_%,$(W64_PROOFS))
.PHONY: wou64-proofs-reset
wou64-proofs-reset: $(W64_STAMP) $(W64_PROOF_FILES)
	@$(call W64_PROVE_LIST,$(W64_PROOFS_RESET),,$(W64_PROOFS_DIR))
