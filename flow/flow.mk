# Layout stages of wou

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/wou_synth.v
LAYOUT_SDC ?= constraints/wou_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/wou_shift.sdc
LAYOUT_GRADE ?= constraints/grade.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Run-time copies of macro abstracts, with supply stripes clear of the pins
PULLED_BACK_MACROS ?= fakeregfile_128x64
LAYOUT_LEFS = $(patsubst %,$(LAYOUT_DIR)/lef/%.lef,$(PULLED_BACK_MACROS))

$(LAYOUT_LEFS): $(LAYOUT_DIR)/lef/%.lef: $(PLATFORM_DIR)/lef/%.lef scripts/pull_back_supply.py
	@mkdir -p $(@D)
	python3 scripts/pull_back_supply.py $< $@

# A derivative names its own settings, which flow/settings.tcl sources last; left empty for release 1.1
LAYOUT_SETTINGS ?=
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(LAYOUT_SHIFT_SDC) GRADE_FILE=$(LAYOUT_GRADE) \
  $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS))

# Stages in order, each with its script and the stage before it
LAYOUT_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_pdn 2_6_scan \
  3_1_gplace 3_2_stitch 3_3_spares 3_4_place 4_1_cts 5_1_groute 5_2_droute 5_3_repair 5_4_eco 5_5_eco_shift final

layout_script_2_1_floorplan = flow/floorplan.tcl
layout_script_2_2_macros = flow/macros.tcl
layout_script_2_3_pins = flow/pins.tcl
layout_script_2_4_taps = flow/taps.tcl
layout_script_2_5_pdn = flow/pdn.tcl
layout_script_2_6_scan = flow/scan_swap.tcl
layout_script_3_1_gplace = flow/place.tcl
layout_script_3_2_stitch = flow/scan_stitch.tcl
layout_script_3_3_spares = flow/spares.tcl
layout_script_3_4_place = flow/detail_place.tcl
layout_script_4_1_cts = flow/cts.tcl
layout_script_5_1_groute = flow/global_route.tcl
layout_script_5_2_droute = flow/detail_route.tcl
layout_script_5_3_repair = flow/route_repair.tcl
layout_script_5_4_eco = flow/eco.tcl
layout_script_5_5_eco_shift = flow/eco.tcl
layout_script_final = flow/fill.tcl

layout_input_2_1_floorplan = $(LAYOUT_NETLIST) $(LAYOUT_LEFS)
layout_input_2_2_macros = $(LAYOUT_DIR)/2_1_floorplan.odb
layout_input_2_3_pins = $(LAYOUT_DIR)/2_2_macros.odb
layout_input_2_4_taps = $(LAYOUT_DIR)/2_3_pins.odb
layout_input_2_5_pdn = $(LAYOUT_DIR)/2_4_taps.odb
layout_input_2_6_scan = $(LAYOUT_DIR)/2_5_pdn.odb
layout_input_3_1_gplace = $(LAYOUT_DIR)/2_6_scan.odb
layout_input_3_2_stitch = $(LAYOUT_DIR)/3_1_gplace.odb
layout_input_3_3_spares = $(LAYOUT_DIR)/3_2_stitch.odb
layout_input_3_4_place = $(LAYOUT_DIR)/3_3_spares.odb
layout_input_4_1_cts = $(LAYOUT_DIR)/3_4_place.odb
layout_input_5_1_groute = $(LAYOUT_DIR)/4_1_cts.odb
layout_input_5_2_droute = $(LAYOUT_DIR)/5_1_groute.odb
layout_input_5_3_repair = $(LAYOUT_DIR)/5_2_droute.odb
layout_input_5_4_eco = $(LAYOUT_DIR)/5_3_repair.odb
layout_input_5_5_eco_shift = $(LAYOUT_DIR)/5_4_eco.odb $(LAYOUT_SHIFT_SDC)
layout_input_final = $(LAYOUT_DIR)/5_5_eco_shift.odb

# A stage reruns only when the content of one of its inputs changed
layout_sums = $(patsubst %,$(LAYOUT_DIR)/sums/%.sum,$(1))
layout_inputs = $(call layout_sums,$(layout_script_$(1)) flow/settings.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_GRADE) \
  $(layout_input_$(1)))

$(LAYOUT_DIR)/sums/%.sum: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

$(foreach stage,$(LAYOUT_STAGES),$(eval $(LAYOUT_DIR)/$(stage).odb: $(call layout_inputs,$(stage))))

.PHONY: floorplan place-global place cts global-route detail-route route-repair eco fill gds layout-image route-image layout-check
floorplan: $(LAYOUT_DIR)/2_6_scan.odb
place-global: $(LAYOUT_DIR)/3_2_stitch.odb
place: $(LAYOUT_DIR)/3_4_place.odb
cts: $(LAYOUT_DIR)/4_1_cts.odb
global-route: $(LAYOUT_DIR)/5_1_groute.odb
detail-route: $(LAYOUT_DIR)/5_2_droute.odb
route-repair: $(LAYOUT_DIR)/5_3_repair.odb
eco: $(LAYOUT_DIR)/5_5_eco_shift.odb
fill: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

# Run the second ECO round with the same script under the scan shift constraints
# The setting is private, because make would else hand it to the first round too.
$(LAYOUT_DIR)/5_5_eco_shift.odb: private LAYOUT_ENV += ECO_MODE=shift

# Stream the filled layout, with the kit's cell layouts merged in
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(PLATFORM_DIR) --def $(LAYOUT_DIR)/final.def \
	  --lef-dir $(LAYOUT_DIR)/lef --out $@ --log $(LAYOUT_DIR)/logs/final_gds.log

# Picture and floorplan check of the placed design
LAYOUT_IMAGE ?= runs/wou_place.png
layout-image: $(LAYOUT_DIR)/3_4_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LAYOUT_DIR)/3_4_place.def IMAGE=$(LAYOUT_IMAGE) \
	  openroad -exit -no_splash scripts/layout_image.tcl

layout-check: $(LAYOUT_DIR)/3_4_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/3_4_place.def --settings flow/settings.tcl

# Picture of the routed design
ROUTE_IMAGE ?= runs/wou_route.png
ROUTE_IMAGE_WIDTH ?= 1600
route-image: $(LAYOUT_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEF_DIR=$(LAYOUT_DIR)/lef DEF=$(LAYOUT_DIR)/final.def \
	  IMAGE=$(ROUTE_IMAGE) IMAGE_WIDTH=$(ROUTE_IMAGE_WIDTH) openroad -exit -no_splash scripts/route_image.tcl

# Ten worst setup paths of the placed design, before the first route
.PHONY: placed-paths
placed-paths: $(LAYOUT_DIR)/3_4_place.odb
	$(LAYOUT_ENV) PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -log $(LAYOUT_DIR)/logs/placed_paths.log flow/placed_paths.tcl
	python3 scripts/path_table.py $(LAYOUT_DIR)/reports/3_4_place_worst.rpt --count 10 > $(LAYOUT_DIR)/reports/3_4_place_worst.txt
	@cat $(LAYOUT_DIR)/reports/3_4_place_worst.txt
