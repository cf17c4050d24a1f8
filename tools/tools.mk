# Synthesis, equivalence and router commands

BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Router, for the layout's make files
PNR = laypnr -threads $(THREADS) -exit
-include tools/pnr.mk

# Router settings of the hand-off's timing model sessions
HANDOFF_MODEL_HOOKS = tools/model_hooks.tcl

# Design sources, as design.json lists them
RTL_TOP ?= wou
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis settings
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/wou_func.sdc
SYNTH_VT ?= RVT LVT SLVT
SYNTH_EFFORT ?= high
SYNTH_GATE_MIN_BITS ?= 1
SLVT_MAX_PCT ?= 28
NUM_SLOTS ?=
SYNTH_PARAMETERS = $(if $(NUM_SLOTS),-parameter NUM_SLOTS=$(NUM_SLOTS))
SYNTH_NETLIST = $(SYNTH_DIR)/wou_synth.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The netlist is written only after the clock gates are on scan_en and the
# SLVT share (cells by type and flavour in vt.rpt) is within its limit.
$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*) tools/synth.tcl \
		scripts/connect_gate_test.py scripts/slvt_share.py
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(RTL_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" THREADS=$(THREADS) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2> $(SYNTH_DIR)/synth.log
	grep -E "FLOW-04[0-2]|PROOF-001|SEQ-011" $(SYNTH_DIR)/synth.log || true
	python3 scripts/connect_gate_test.py $(SYNTH_DIR)/wou_gates.v $(SYNTH_DIR)/wou_connected.v
	python3 scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) --report $(SYNTH_DIR)/vt.rpt $(SYNTH_DIR)/wou_connected.v
	mv $(SYNTH_DIR)/wou_connected.v $@

# Equivalence of a netlist with the RTL
# The checker refuses inputs in its working folder and paths through links,
# so each job runs in its own real folder with its inputs one folder below.
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(if $(filter $(SYNTH_NETLIST),$(EQUIV_NETLIST)),$(SYNTH_DIR)/stages)
EQUIV_BUDGET_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(foreach flavour,$(SYNTH_VT),$(foreach family,INVBUF SIMPLE AO OA SEQ, \
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))))) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equiv equiv-place
equiv: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(SYNTH_NETLIST) EQUIV_DIR=$(BUILD)/equiv

# Prove the placed netlist, without the scan outputs
# The synthesis stages guide this search too, because the layout keeps the
# register names of the synthesized netlist. Without them the proof was
# undecided after 15 minutes.
PLACE_NETLIST ?= $(BUILD)/layout/3_4_place.v
equiv-place:
	$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(PLACE_NETLIST) EQUIV_DIR=$(BUILD)/equiv_place \
		EQUIV_REMOVE_PORTS=scan_out EQUIV_STAGES=$(wildcard $(SYNTH_DIR)/stages)

.PHONY: equiv-run
equiv-run:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(RTL_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(NUM_SLOTS),-G NUM_SLOTS=$(NUM_SLOTS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --findings $(EQUIV_DIR)/in/findings.txt \
		--threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2> $(EQUIV_DIR)/ref.log
	python3 scripts/remove_ports.py --top $(RTL_TOP) $(addprefix --port ,$(EQUIV_REMOVE_PORTS)) \
		$(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages)
	sed -e 's|@TOP@|$(RTL_TOP)|g' -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))|" \
		-e "s|@HINTS@|$(if $(EQUIV_STAGES),'in/stages')|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck/wou.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -5 eqcheck.log; echo "equiv: eqcheck exit $$status"; exit $$status
