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
# The plan's placed cells leave the spare cells out, and every check counts them apart by name.
PLANNED_CELLS ?= 68450
SPARE_PREFIX ?= spare_
SLVT_MAX_PCT ?= 28
OWN_CHECKS = check-clock-trunk check-clock-slew check-cells check-clock-gating scan-sim xcheck

.PHONY: own-checks signoff signoff-1.2 handoff handoff-limit handoff-limit-edit check-rc check-clock-timing check-inputs $(OWN_CHECKS)

# Note the content of the layout and netlist under check
# A result made from another DEF or netlist, even an older one, is then made again.
CHECK_SUMS = $(CHECKS_DIR)/sums
check-inputs:
	@mkdir -p $(CHECK_SUMS)
	@sha256sum $(CHECK_DEF) | cmp -s - $(CHECK_SUMS)/def.sum || sha256sum $(CHECK_DEF) > $(CHECK_SUMS)/def.sum
	@sha256sum $(CHECK_NETLIST) | cmp -s - $(CHECK_SUMS)/netlist.sum || sha256sum $(CHECK_NETLIST) > $(CHECK_SUMS)/netlist.sum
$(CHECK_SUMS)/def.sum $(CHECK_SUMS)/netlist.sum: check-inputs ;

# Extract the routed layout
$(CHECK_SPEF): $(CHECK_SUMS)/def.sum scripts/extract_rc.tcl scripts/via_resistance.tcl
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
# CHECK_ECO_PATCH names a metal-only ECO patch, whose [[spare]] cells the cell,
# clock gating and scan checks then judge as logic. Left empty, every spare is
# judged as a spare, as for release 1.1. It is kept apart from the ECO flow's
# ECO_PATCH, which has a default, so that the checks never take a patch unasked.
CHECK_ECO_PATCH ?=
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_ECO_OPTION = $(if $(CHECK_ECO_PATCH),--eco-patch $(CHECK_ECO_PATCH))
check-cells: $(CHECK_NETLIST) $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	grep -Ev '^\s*(TAPCELL|FILLER|DECAP)\w* +\S+ *\(\);' $(CHECK_NETLIST) > $(CHECKS_DIR)/cells_only.v; \
	python3 scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) --spare-prefix $(SPARE_PREFIX) --report $(CHECKS_DIR)/vt.rpt \
	  $(CHECK_ECO_OPTION) $(CHECKS_DIR)/cells_only.v || status=1; \
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) $(addprefix --settings ,$(CHECK_SETTINGS)) > $(CHECKS_DIR)/floorplan.rpt 2>&1 \
	  || status=1; \
	grep -E '^(FAIL|check_floorplan)|aspect|utilization' $(CHECKS_DIR)/floorplan.rpt; \
	python3 scripts/cell_count.py --def $(CHECK_DEF) --planned $(PLANNED_CELLS) --spare-prefix $(SPARE_PREFIX) \
	  $(CHECK_ECO_OPTION) || status=1; \
	exit $$status

# Clock gating of registers with a load enable
CHECK_UNGATED ?= signoff/ungated_registers.txt
check-clock-gating: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/clock_gating.py --netlist $(CHECK_NETLIST) --platform $(PLATFORM_DIR) \
	  --exceptions $(CHECK_UNGATED) --spare-prefix $(SPARE_PREFIX) --report $(CHECKS_DIR)/clock_gating.rpt \
	  $(CHECK_ECO_OPTION)

# Tabulate the worst paths after routing: setup at SS with the grade, hold at FF
CHECK_PATHS_DIR = $(CHECKS_DIR)/paths
.PHONY: worst-paths
worst-paths: $(CHECK_SPEF) $(CHECK_SUMS)/netlist.sum scripts/worst_paths.tcl scripts/path_table.py
	@mkdir -p $(CHECK_PATHS_DIR)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PATHS_CORNER=$$corner PATHS_MODE=func PATHS_COUNT=10 \
	    PATHS_REPORT=$(CHECK_PATHS_DIR)/$$corner.rpt PATHS_NETLIST=$(CHECK_NETLIST) PATHS_SPEF=$(CHECK_SPEF) \
	    sta -threads $(CHECK_THREADS) -no_splash -exit scripts/worst_paths.tcl > $(CHECK_PATHS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(CHECK_PATHS_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/path_table.py $(CHECK_PATHS_DIR)/SS.rpt --count 10 > $(CHECK_PATHS_DIR)/setup_SS.txt
	python3 scripts/path_table.py $(CHECK_PATHS_DIR)/FF.rpt --count 5 > $(CHECK_PATHS_DIR)/hold_FF.txt
	@cat $(CHECK_PATHS_DIR)/setup_SS.txt $(CHECK_PATHS_DIR)/hold_FF.txt

# Run every own check on the existing results, and fail if one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(CHECK_NETLIST) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Run the spare checks on a made-up ECO of the layout and on bad patches of it
# Each bad patch must fail for its own reason. The expected figures are those
# of the release 1.1 layout, so point CHECK_LAYOUT_DIR at that layout.
OWN_TEST_DIR ?= $(CHECKS_DIR)/own_test
.PHONY: own-checks-test
own-checks-test: $(CHECK_NETLIST) $(CHECK_DEF)
	python3 tests/fake_eco.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --out $(OWN_TEST_DIR)
	python3 tests/own_checks_test.py --dir $(OWN_TEST_DIR) --platform $(PLATFORM_DIR) \
	  --exceptions signoff/ungated_registers.txt --planned $(PLANNED_CELLS)

# Rebuild release 1.2's layouts to their digests and write release 1.2.1's
# views on them, held by release 1.2's rebuilt check; then build and sign off
# the derivative: synthesis, layout to GDS against its recorded digest,
# hand-off views, the whole sign-off of signoff/wou64.toml and the own checks
# The sign-off holds the committed views to the ones just built, so the views
# come first. The 1.x layouts are not signed off again here; their records
# stand in runs/signoff.csv, and make signoff-1.2 signs off release 1.2 again.
SIGNOFF_OUT ?= $(BUILD)/signoff/wou
signoff:
	$(MAKE) --no-print-directory release-digests
	@status=0; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	$(MAKE) --no-print-directory eco-rebuilt || status=1; \
	$(MAKE) --no-print-directory wou64-gds || exit 1; \
	test -s $(W64_LAYOUT_DIR)/final.def && test -s $(W64_LAYOUT_DIR)/final.v && test -s $(W64_LAYOUT_DIR)/final.gds \
	  || { echo "signoff: the derivative's layout flow left no final DEF, netlist or GDS"; exit 1; }; \
	$(MAKE) --no-print-directory wou64-digest || status=1; \
	$(MAKE) --no-print-directory wou64-handoff || status=1; \
	$(MAKE) --no-print-directory wou64-signoff || status=1; \
	$(MAKE) --no-print-directory wou64-own-checks || status=1; \
	exit $$status

# Release 1.2's rebuilt check on the views of make eco-handoff
ECO_REBUILT_OUT ?= $(BUILD)/signoff/wou_eco_rebuilt
.PHONY: eco-rebuilt
eco-rebuilt:
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/wou_eco.toml --only rebuilt --out $(ECO_REBUILT_OUT)

# Rebuild and sign off release 1.2: the 1.1 layout, the ECO on it, the ECO's
# hand-off views, its sign-off and the own checks
signoff-1.2:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory gds
	@test -s $(CHECK_DEF) && test -s $(CHECK_NETLIST) && test -s $(CHECK_GDS) \
	  || { echo "signoff: the layout flow left no $(CHECK_DEF), $(CHECK_NETLIST) or $(CHECK_GDS)"; exit 1; }
	$(MAKE) --no-print-directory eco-layout eco-mask-changes
	$(MAKE) --no-print-directory eco-synth
	@status=0; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Sign off the frozen 1.1 layout on its own configuration
signoff-1.1:
	signoff run signoff/wou.toml --record -j $(CHECK_THREADS) --out $(SIGNOFF_OUT)

# Hand-off views
HANDOFF_DIR ?= $(BUILD)/handoff
CHECK_ODB ?= $(CHECK_LAYOUT_DIR)/final.odb
HANDOFF_CORNERS = SS TT FF
HANDOFF_PORTS ?= tl_data[0] tl_valid tl_ready mesh_credit mesh_valid mesh_data[255] wlk_rsp_ppn[0] wlk_req_valid \
  inv_req_valid inv_ack_valid
# Name the layout by its place in the default build folder
# The views carry this name, so a build in another folder writes them equal.
HANDOFF_LAYOUT = $(patsubst $(BUILD)/%,build/%,$(CHECK_DEF)) (sha256 $(shell sha256sum $(CHECK_DEF) | cut -c1-12))
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_DIR)/wou.odb \
  HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_LAYOUT="$(HANDOFF_LAYOUT)"

# Tools of the hand-off sessions
# Extraction, timing and the read-back use the open tools that the sign-off
# runs, so that the views give the figures that were signed off. The router's
# own extraction and timer read less setup slack on the same layout (run record
# Hand-off timing against the sign-off). The router writes the abstract and the
# timing models. The open timer's model writer, run without the drivers, still
# missed the block's port arcs by up to 73 ps in the read-back, because it times
# with the grade's derates off (the chip puts them back on delay arcs only),
# writes no early clock-to-output arcs and states no minimum_period.
HANDOFF_RCX = openroad -threads $(CHECK_THREADS) -no_splash -exit
HANDOFF_STA = sta -threads $(CHECK_THREADS) -no_splash -exit

# Run one session with its own log, and show its progress lines
# The arguments are the log's name, the session's settings, its tool and its script.
handoff_session = $(HANDOFF_ENV) $(2) $(3) $(4) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }; \
  grep -hE '^(handoff|clock_timing)' $(HANDOFF_DIR)/logs/$(1).log

# Steps that both kinds of hand-off share
define handoff_copy
	@echo "handoff: views of $(HANDOFF_LAYOUT) into $(HANDOFF_DIR)"
	rm -rf $(addprefix $(HANDOFF_DIR)/,lib models sdc spef reports logs wou.odb wou.def wou.gds wou.v wou.lef \
	  grade.tcl views.sha256)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,lib models sdc/standin spef logs reports/clock reports/readback reports/limit)

	@echo "handoff: copying the database, DEF, GDS, netlist and grade script"
	cp $(CHECK_ODB) $(HANDOFF_DIR)/wou.odb
	cp $(CHECK_DEF) $(HANDOFF_DIR)/wou.def
	cp $(CHECK_GDS) $(HANDOFF_DIR)/wou.gds
	cp $(CHECK_NETLIST) $(HANDOFF_DIR)/wou.v
	cp constraints/grade.tcl $(HANDOFF_DIR)/grade.tcl
	cd $(HANDOFF_DIR) && sha256sum wou.odb wou.def wou.gds wou.v grade.tcl > views.sha256

	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,extract_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/spef/wou_$$corner.spef \
	    HANDOFF_MACRO_LEF_DIR=$(CHECK_LAYOUT_DIR)/lef,$(HANDOFF_RCX),scripts/handoff_extract.tcl); \
	done
	@$(call handoff_session,lef,,$(PNR),scripts/handoff_lef.tcl)
endef

# Time every corner and mode; the arguments are a log suffix and the session's settings
define handoff_timing
	@for corner in $(HANDOFF_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(call handoff_session,timing_$${corner}_$$mode$(1),HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=constraints/wou_$$mode.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/spef/wou_$$corner.spef $(2),$(HANDOFF_STA),\
	    scripts/handoff_timing.tcl); \
	done; done
endef

define handoff_clock_trunk
	@echo "handoff: clock latency and trunk layers at $(HANDOFF_CORNERS)"
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,clock_$$corner,CHECK_CORNER=$$corner CHECK_MODE=func CHECK_NETLIST=$(HANDOFF_DIR)/wou.v \
	    CHECK_SPEF=$(HANDOFF_DIR)/spef/wou_$$corner.spef CHECK_OUT=$(HANDOFF_DIR)/reports/clock,$(HANDOFF_STA),\
	    scripts/clock_timing.tcl); \
	done
	@python3 scripts/clock_trunk_layers.py --def $(HANDOFF_DIR)/wou.def --platform $(PLATFORM_DIR) --access-um 1.0 \
	  $(foreach corner,$(HANDOFF_CORNERS),--latency $(corner)=$(HANDOFF_DIR)/reports/clock/latency_$(corner)_func.csv) \
	  --report $(HANDOFF_DIR)/reports/clock_trunk.rpt > $(HANDOFF_DIR)/logs/clock_trunk.log 2>&1 \
	  || { grep '^clock_trunk: FAIL' $(HANDOFF_DIR)/logs/clock_trunk.log | head -20; \
	       echo "handoff: trunk-layer check failed, see $(HANDOFF_DIR)/reports/clock_trunk.rpt"; exit 1; }
	@tail -1 $(HANDOFF_DIR)/logs/clock_trunk.log
	@for corner in $(HANDOFF_CORNERS); do \
	  grep -q "^$$corner  *core_clk  *registers" $(HANDOFF_DIR)/reports/clock_trunk.rpt \
	    || { echo "handoff: no $$corner core_clk latency in the trunk report"; exit 1; }; \
	done

	@echo "handoff: scan chains of $(HANDOFF_DIR)/wou.v"
	@python3 scripts/scan_chains.py --netlist $(HANDOFF_DIR)/wou.v --output $(HANDOFF_DIR)/logs/scan_chains.svh \
	  > $(HANDOFF_DIR)/reports/scan_chains.rpt 2>&1 || { cat $(HANDOFF_DIR)/reports/scan_chains.rpt; exit 1; }
	@tail -1 $(HANDOFF_DIR)/reports/scan_chains.rpt
endef

# Read the views back; the argument holds the read-back's own options
define handoff_readback
	@$(PYTHON_EXE) scripts/handoff_readback.py --handoff $(HANDOFF_DIR) --def $(HANDOFF_DIR)/wou.def \
	  --settings flow/settings.tcl --corners $(HANDOFF_CORNERS) --modes $(CHECK_MODES) \
	  --ports $(foreach port,$(HANDOFF_PORTS),'$(port)') --lef-log $(HANDOFF_DIR)/logs/lef.log \
	  --report $(HANDOFF_DIR)/reports/readback.rpt $(1); status=$$?; \
	  ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef; \
	  if [ $$status -ne 0 ]; then echo "handoff: FAIL, the views are written and the read-back found mismatches"; \
	  else echo "handoff: PASS"; fi; exit $$status
endef

# Hand-off of release 1.x: views at the stand-in's drive
define handoff_standin
	$(handoff_copy)
	$(call handoff_timing,,)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,liberty_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/spef/wou_$$corner.spef,\
	    $(PNR),scripts/handoff_liberty.tcl); \
	done
	$(handoff_clock_trunk)

	@echo "handoff: reading the views back"
	@for corner in $(HANDOFF_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(call handoff_session,readback_$${corner}_$$mode,HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode,$(HANDOFF_STA),\
	    scripts/handoff_readback_netlist.tcl); \
	done; \
	$(call handoff_session,readback_model_$$corner,HANDOFF_CORNER=$$corner,$(HANDOFF_STA),\
	  scripts/handoff_readback_model.tcl); \
	done
	$(call handoff_readback,)
endef

handoff: private THREADS = $(CHECK_THREADS)
handoff: $(CHECK_ODB) $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS)
	$(handoff_standin)

# Read the views back at the limit, and the models at the stand-in too
define handoff_readback_sessions
	@for corner in $(HANDOFF_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(call handoff_session,readback_$${corner}_$$mode,HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode,$(HANDOFF_STA),\
	    scripts/handoff_readback_netlist.tcl); \
	done; \
	$(call handoff_session,readback_model_$$corner,HANDOFF_CORNER=$$corner \
	  HANDOFF_VIEW_SDC=sdc/standin/wou_func_$$corner.sdc,$(HANDOFF_STA),scripts/handoff_readback_model.tcl); \
	$(call handoff_session,readback_model_$${corner}_limit,HANDOFF_CORNER=$$corner HANDOFF_READBACK_SUFFIX=_limit,\
	  $(HANDOFF_STA),scripts/handoff_readback_model.tcl); \
	done
endef

# Hand-off of the derivative: views at the block's clock-pin limit
# The stand-in's timing writes the views from which the models are written,
# with the writer's two timings of gates whose inputs carry one signal. The
# limit is derived on the block and on the model, the block is timed again
# with ramps of the limit at its clock ports, which writes the views that are
# handed off, and the models get the limit and the least period. The models
# are read back at the stand-in and at the limit.
handoff-limit: private THREADS = $(CHECK_THREADS)
handoff-limit: $(CHECK_ODB) $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS)
	$(handoff_copy)
	$(call handoff_timing,,HANDOFF_SDC_DIR=$(HANDOFF_DIR)/sdc/standin)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,liberty_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/spef/wou_$$corner.spef \
	    HANDOFF_STANDIN_SDC=sdc/standin/wou_func_$$corner.sdc HANDOFF_MODEL_HOOKS=$(HANDOFF_MODEL_HOOKS),\
	    $(PNR),scripts/handoff_liberty.tcl); \
	  python3 scripts/liberty_compare.py --reference $(HANDOFF_DIR)/models/wou_$${corner}_written.lib \
	    --other $(HANDOFF_DIR)/models/wou_$${corner}_together.lib --report $(HANDOFF_DIR)/reports/model_settings_$$corner.rpt \
	    --slacks $(HANDOFF_DIR)/reports/model_settings_slack_$$corner.csv \
	    --title "Models at $$corner timed one by one (reference) and together (other)" \
	    || { echo "handoff: the models at $$corner do not compare"; exit 1; }; \
	done

	@echo "handoff: clock-pin slew limit at $(HANDOFF_CORNERS)"
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,clock_slew_chip_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SIDE=chip,$(HANDOFF_STA),\
	    scripts/handoff_clock_slew.tcl); \
	  $(call handoff_session,clock_slew_block_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SIDE=block \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/wou_$$corner.spef HANDOFF_SDC=constraints/wou_func.sdc,$(HANDOFF_STA),\
	    scripts/handoff_clock_slew.tcl); \
	done
	$(call handoff_timing,_limit,HANDOFF_CLOCK_SLEW=$(HANDOFF_DIR)/reports/clock_slew_$$corner.txt \
	  HANDOFF_REPORT_DIR=$(HANDOFF_DIR)/reports/limit)
	@for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/handoff_model_edit.py --written $(HANDOFF_DIR)/models/wou_$${corner}_written.lib \
	    --out $(HANDOFF_DIR)/lib/wou_$$corner.lib --clock-slew $(HANDOFF_DIR)/reports/clock_slew_$$corner.txt \
	    --least $(HANDOFF_DIR)/reports/least_period_$$corner.rpt $(HANDOFF_DIR)/reports/limit/least_period_$$corner.rpt \
	    --title "Timing model of wou at $$corner, written by make handoff (scripts/handoff_liberty.tcl and scripts/handoff_model_edit.py) for $(HANDOFF_LAYOUT)" \
	    > $(HANDOFF_DIR)/logs/model_edit_$$corner.log 2>&1 \
	    || { cat $(HANDOFF_DIR)/logs/model_edit_$$corner.log; echo "handoff: model edit at $$corner failed"; exit 1; }; \
	  cat $(HANDOFF_DIR)/logs/model_edit_$$corner.log; \
	done
	$(handoff_clock_trunk)

	@echo "handoff: reading the views back at the limit, and the models at the stand-in too"
	$(handoff_readback_sessions)
	$(call handoff_readback,--clock-limit)

# Hand-off of a frozen 1.x layout with the block's clock-pin limit
# The 1.x procedure writes its views and reads them back, and they are kept
# in models/ and sdc/standin/. The limit is derived as for the derivative and
# the block is timed again with ramps of it at its clock ports. The views then
# differ from the 1.x ones in the clock pins' max_transition of each model and
# the clock ports' drive of each SDC view alone, and are read back at the
# limit, at the stand-in and with the driver that the integration notes name.
# The driver is the weakest buffer of the list that keeps both clock pins of
# release 1.2's SS model within the limit (run record Views of release 1.2.1).
HANDOFF_CLOCK_DRIVER ?= BUFx4f_ASAP7_75t_R
HANDOFF_DRIVER_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
handoff-limit-edit: private THREADS = $(CHECK_THREADS)
handoff-limit-edit: $(CHECK_ODB) $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS)
	$(handoff_standin)

	@echo "handoff: keeping the views at the stand-in in models/ and sdc/standin/"
	@for corner in $(HANDOFF_CORNERS); do \
	  mv $(HANDOFF_DIR)/lib/wou_$$corner.lib $(HANDOFF_DIR)/models/wou_$${corner}_standin.lib || exit 1; \
	  for mode in $(CHECK_MODES); do \
	    mv $(HANDOFF_DIR)/sdc/wou_$${mode}_$$corner.sdc $(HANDOFF_DIR)/sdc/standin/ || exit 1; \
	  done; \
	done
	mv $(HANDOFF_DIR)/reports/readback $(HANDOFF_DIR)/reports/readback_standin
	mv $(HANDOFF_DIR)/reports/readback.rpt $(HANDOFF_DIR)/reports/readback_standin.rpt
	mkdir -p $(HANDOFF_DIR)/reports/readback $(HANDOFF_DIR)/sdc/limit

	@echo "handoff: clock-pin slew limit at $(HANDOFF_CORNERS)"
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,clock_slew_chip_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SIDE=chip \
	    HANDOFF_CHIP_MODEL=models/wou_$${corner}_standin.lib,$(HANDOFF_STA),scripts/handoff_clock_slew.tcl); \
	  $(call handoff_session,clock_slew_block_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SIDE=block \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/wou_$$corner.spef HANDOFF_SDC=constraints/wou_func.sdc,$(HANDOFF_STA),\
	    scripts/handoff_clock_slew.tcl); \
	done
	$(call handoff_timing,_limit,HANDOFF_CLOCK_SLEW=$(HANDOFF_DIR)/reports/clock_slew_$$corner.txt \
	  HANDOFF_REPORT_DIR=$(HANDOFF_DIR)/reports/limit HANDOFF_SDC_DIR=$(HANDOFF_DIR)/sdc/limit)

	@echo "handoff: the limit into the models and SDC views"
	@for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/handoff_model_edit.py --limit-only --written $(HANDOFF_DIR)/models/wou_$${corner}_standin.lib \
	    --out $(HANDOFF_DIR)/lib/wou_$$corner.lib --clock-slew $(HANDOFF_DIR)/reports/clock_slew_$$corner.txt \
	    > $(HANDOFF_DIR)/logs/model_edit_$$corner.log 2>&1 \
	    || { cat $(HANDOFF_DIR)/logs/model_edit_$$corner.log; echo "handoff: model edit at $$corner failed"; exit 1; }; \
	  cat $(HANDOFF_DIR)/logs/model_edit_$$corner.log; \
	  for mode in $(CHECK_MODES); do \
	    python3 scripts/handoff_sdc_edit.py --view $(HANDOFF_DIR)/sdc/standin/wou_$${mode}_$$corner.sdc \
	      --out $(HANDOFF_DIR)/sdc/wou_$${mode}_$$corner.sdc --clock-slew $(HANDOFF_DIR)/reports/clock_slew_$$corner.txt \
	      > $(HANDOFF_DIR)/logs/sdc_edit_$${mode}_$$corner.log 2>&1 \
	      || { cat $(HANDOFF_DIR)/logs/sdc_edit_$${mode}_$$corner.log; echo "handoff: SDC edit of $$mode at $$corner failed"; \
	           exit 1; }; \
	    tail -1 $(HANDOFF_DIR)/logs/sdc_edit_$${mode}_$$corner.log; \
	  done; \
	done

	@echo "handoff: reading the views back at the limit, at the stand-in and with $(HANDOFF_CLOCK_DRIVER)"
	$(handoff_readback_sessions)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,readback_model_$${corner}_driver,HANDOFF_CORNER=$$corner HANDOFF_READBACK_SUFFIX=_driver \
	    HANDOFF_CLOCK_DRIVER=$(HANDOFF_CLOCK_DRIVER) HANDOFF_DRIVER_CELLS="$(HANDOFF_DRIVER_CELLS)",\
	    $(HANDOFF_STA),scripts/handoff_readback_model.tcl); \
	done
	$(call handoff_readback,--clock-limit --limit-edit --clock-driver $(HANDOFF_CLOCK_DRIVER))

# Copy the views that the chip reads into the checkout
# The sign-off's rebuilt check holds these committed copies to the views of the
# next build, so run this after make handoff on a layout that is to be released.
HANDOFF_COMMITTED = handoff
HANDOFF_VIEWS = wou.lef $(foreach corner,$(HANDOFF_CORNERS),lib/wou_$(corner).lib \
  $(foreach mode,$(CHECK_MODES),sdc/wou_$(mode)_$(corner).sdc))
.PHONY: handoff-views
handoff-views:
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff-views: no $(HANDOFF_DIR)/$$view, run make handoff first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_COMMITTED)/
	@echo "handoff-views: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_LAYOUT) copied into $(HANDOFF_COMMITTED)/"

# Place the windows of each DRC draw on the die
# DRC_DRAWS lists NAME=FOLDER for sign-off runs of the drc check with their own seeds.
DRC_DRAWS ?=
.PHONY: drc-windows
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	  $(foreach draw,$(DRC_DRAWS),--draw $(draw)) --csv runs/drc_windows.csv --report runs/drc_windows.txt
