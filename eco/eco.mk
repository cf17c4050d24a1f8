# Release 1.2 ECO: patched copy of the sources, its synthesis and its bench

ECO_BUILD ?= $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SOURCE_PATCHES = eco/rtl.patch eco/bench.patch
ECO_COPIED = Makefile design.json rtl tb model macros tools constraints scripts signoff flow tests eco

# Copy the sources and apply the patches
# The copy holds the whole build, so that its bench runs the patched bench.mk
# too. design.json of the ECO names the copy's files from the checkout's root,
# as the ECO's sign-off configuration reads it.
ECO_STAMP = $(ECO_SRC)/.patched
$(ECO_STAMP): $(ECO_SOURCE_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null) \
		scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_SOURCE_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_BUILD)/design.json
	touch $@

.PHONY: eco-src eco-synth eco-bench
eco-src: $(ECO_STAMP)

# Synthesize the patched RTL, for the equivalence of the ECO's netlist
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed 's|[^ ]*|$(ECO_SRC)/&|g')
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
eco-synth: $(ECO_STAMP)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Run the patched bench in the copy
eco-bench: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench BUILD=$(abspath $(ECO_BUILD))/src_build

# Hand-off views of the ECO's layout
# Release 1.2.1 hands off release 1.2's views with the block's clock-pin limit
# edited in, on the same layout.
ECO_LAYOUT_DIR = $(ECO_BUILD)/layout
ECO_HANDOFF_DIR = $(ECO_BUILD)/handoff
.PHONY: eco-handoff eco-handoff-views eco-own-checks eco-signoff
eco-handoff:
	$(MAKE) --no-print-directory handoff-limit-edit CHECK_LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-handoff-views:
	$(MAKE) --no-print-directory handoff-views CHECK_LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# Own checks of the ECO's layout, with the used spares taken from the patch
# The registers that the patch leaves ungated are listed in eco/ on top of the
# frozen design's list.
ECO_UNGATED = $(ECO_BUILD)/ungated_registers.txt
$(ECO_UNGATED): signoff/ungated_registers.txt eco/ungated_registers.txt
	@mkdir -p $(@D)
	cat $^ > $@

eco-own-checks: $(ECO_UNGATED)
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO_BUILD)/checks CHECK_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	  SCAN_DIR=$(ECO_BUILD)/checks/scan CHECK_ECO_PATCH=$(ECO_PATCH) CHECK_UNGATED=$(ECO_UNGATED)

# Sign off the ECO on its own configuration
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/wou_eco
eco-signoff:
	signoff run signoff/wou_eco.toml --record -j $(CHECK_THREADS) --out $(ECO_SIGNOFF_OUT)

# Slack through every cell of the patch: setup at SS, hold at FF in both modes
ECO_PATHS_DIR = $(ECO_BUILD)/checks/paths
.PHONY: eco-paths
eco-paths: scripts/eco_paths.tcl $(ECO_PATCH)
	$(MAKE) --no-print-directory check-rc CHECKS_DIR=$(ECO_BUILD)/checks CHECK_LAYOUT_DIR=$(ECO_LAYOUT_DIR)
	@mkdir -p $(ECO_PATHS_DIR)
	@for run in SS:func FF:func FF:shift; do \
	  corner=$${run%%:*}; mode=$${run##*:}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_PATCH=$(ECO_PATCH) \
	    PATHS_REPORT=$(ECO_PATHS_DIR)/eco_$${corner}_$$mode.txt PATHS_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	    PATHS_SPEF=$(ECO_BUILD)/checks/rc/wou.spef \
	    sta -threads $(CHECK_THREADS) -no_splash -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_PATHS_DIR)/$${corner}_$$mode.log; exit 1; }; \
	  tail -1 $(ECO_PATHS_DIR)/$${corner}_$$mode.log; \
	done
