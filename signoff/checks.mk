# Own checks of wou beside the sign-off command

CHECKS_DIR ?= $(BUILD)/checks
CHECK_LAYOUT_DIR ?= $(BUILD)/layout
CHECK_DEF ?= $(CHECK_LAYOUT_DIR)/final.def
CHECK_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v
CHECK_GDS ?= $(CHECK_LAYOUT_DIR)/final.gds
CHECK_THREADS ?= 4
CHECK_SPEF = $(CHECKS_DIR)/rc/wou.spef
CHECK_CLOCK_DIR = $(CHECKS_DIR)/clock
CHECK_CORNERS = SS TT FF
CHECK_MODES = func shift
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_OUT=$(CHECK_CLOCK_DIR)
PLANNED_CELLS ?= 50000
SLVT_MAX_PCT ?= 28
OWN_CHECKS = check-clock-trunk check-clock-slew check-cells check-clock-gating scan-sim xcheck

.PHONY: own-checks signoff handoff check-rc check-clock-timing check-inputs $(OWN_CHECKS)

# Note the content of the layout and netlist under check
# A result made from another DEF or netlist, even an older one, is then made again.
CHECK_SUMS = $(CHECKS_DIR)/sums
check-inputs:
	@mkdir -p $(CHECK_SUMS)
	@sha256sum $(CHECK_DEF) | cmp -s - $(CHECK_SUMS)/def.sum || sha256sum $(CHECK_DEF) > $(CHECK_SUMS)/def.sum
	@sha256sum $(CHECK_NETLIST) | cmp -s - $(CHECK_SUMS)/netlist.sum || sha256sum $(CHECK_NETLIST) > $(CHECK_SUMS)/netlist.sum
$(CHECK_SUMS)/def.sum $(CHECK_SUMS)/netlist.sum: check-inputs ;

# Extract the routed layout
$(CHECK_SPEF): $(CHECK_SUMS)/def.sum scripts/extract_rc.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$@ \
	  openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/extract_rc.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	@tail -1 $(@D)/extract.log
check-rc: $(CHECK_SPEF)

# Time the clock trees at each corner and mode, one session each
CHECK_CLOCK_TABLES = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES), \
  $(CHECK_CLOCK_DIR)/slew_$(corner)_$(mode).csv))
$(CHECK_CLOCK_DIR)/slew_%.csv: $(CHECK_SPEF) $(CHECK_SUMS)/netlist.sum scripts/clock_timing.tcl constraints/grade.tcl \
		constraints/wou_func.sdc constraints/wou_shift.sdc
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/latency_$*.csv
	$(CHECK_ENV) CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  sta -threads $(CHECK_THREADS) -no_splash -exit scripts/clock_timing.tcl > $(@D)/$*.log 2>&1; \
	  grep '^clock_timing:' $(@D)/$*.log; test -s $@ && test -s $(@D)/latency_$*.csv
check-clock-timing: $(CHECK_CLOCK_TABLES)

# Clock slew at every tree pin
check-clock-slew: $(CHECK_CLOCK_TABLES)
	python3 scripts/clock_slew.py --dir $(CHECK_CLOCK_DIR) --limit-ps 45 --report $(CHECKS_DIR)/clock_slew.rpt

# Trunk layers, latency and skew
check-clock-trunk: $(CHECK_CLOCK_DIR)/slew_SS_func.csv $(CHECK_CLOCK_DIR)/slew_FF_func.csv
	python3 scripts/clock_trunk_layers.py --def $(CHECK_DEF) --platform $(PLATFORM_DIR) --access-um 1.0 \
	  --latency slow=$(CHECK_CLOCK_DIR)/latency_SS_func.csv --latency fast=$(CHECK_CLOCK_DIR)/latency_FF_func.csv \
	  --report $(CHECKS_DIR)/clock_trunk.rpt

# Threshold flavours, outline, utilization and cell count
# Taps, fillers and decaps are taken out before the SLVT share, as in the cell count,
# because the fill stage adds fillers in every flavour.
check-cells: $(CHECK_NETLIST) $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	grep -Ev '^\s*(TAPCELL|FILLER|DECAP)\w* +\S+ *\(\);' $(CHECK_NETLIST) > $(CHECKS_DIR)/cells_only.v; \
	python3 scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) --report $(CHECKS_DIR)/vt.rpt $(CHECKS_DIR)/cells_only.v || status=1; \
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl > $(CHECKS_DIR)/floorplan.rpt 2>&1 \
	  || status=1; \
	grep -E '^(FAIL|check_floorplan)|aspect|utilization' $(CHECKS_DIR)/floorplan.rpt; \
	python3 scripts/cell_count.py --def $(CHECK_DEF) --planned $(PLANNED_CELLS) || status=1; \
	exit $$status

# Clock gating of registers with a load enable
check-clock-gating: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/clock_gating.py --netlist $(CHECK_NETLIST) --platform $(PLATFORM_DIR) \
	  --exceptions signoff/ungated_registers.txt --report $(CHECKS_DIR)/clock_gating.rpt

# Run every own check on the existing results, and fail if one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(CHECK_NETLIST) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Rebuild from the sources to GDS, then run the sign-off and the own checks
SIGNOFF_OUT ?= $(BUILD)/signoff/wou
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory gds
	@test -s $(CHECK_DEF) && test -s $(CHECK_NETLIST) && test -s $(CHECK_GDS) \
	  || { echo "signoff: the layout flow left no $(CHECK_DEF), $(CHECK_NETLIST) or $(CHECK_GDS)"; exit 1; }
	@status=0; \
	signoff run signoff/wou.toml --record -j $(CHECK_THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Hand-off views
HANDOFF_DIR ?= $(BUILD)/handoff
handoff: $(CHECK_SPEF) $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS)
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/lib
	cp $(CHECK_GDS) $(HANDOFF_DIR)/wou.gds
	cp $(CHECK_NETLIST) $(HANDOFF_DIR)/wou.v
	for mode in $(CHECK_MODES); do cp constraints/wou_$$mode.sdc $(HANDOFF_DIR)/sdc/; done
	cp constraints/grade.tcl constraints/wou_resets.tcl $(HANDOFF_DIR)/sdc/
	for corner in $(CHECK_CORNERS); do cp $(CHECK_SPEF) $(HANDOFF_DIR)/spef/wou_$$corner.spef; done
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/handoff_lef.tcl > $(HANDOFF_DIR)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/lef.log; exit 1; }
	for corner in $(CHECK_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner \
	    HANDOFF_DIR=$(HANDOFF_DIR) openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/handoff_liberty.tcl \
	    > $(HANDOFF_DIR)/lib/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lib/$$corner.log; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/*
