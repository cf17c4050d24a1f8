# Layout stages of wou

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/wou_synth.v
LAYOUT_SDC ?= constraints/wou_func.sdc
LAYOUT_GRADE ?= constraints/grade.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) GRADE_FILE=$(LAYOUT_GRADE)

# Stages in order, each with its script and the stage before it
LAYOUT_STAGES = 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_pdn 2_6_scan \
  3_1_gplace 3_2_stitch 3_3_place 4_1_cts 5_1_groute

layout_script_2_1_floorplan = flow/floorplan.tcl
layout_script_2_2_macros = flow/macros.tcl
layout_script_2_3_pins = flow/pins.tcl
layout_script_2_4_taps = flow/taps.tcl
layout_script_2_5_pdn = flow/pdn.tcl
layout_script_2_6_scan = flow/scan_swap.tcl
layout_script_3_1_gplace = flow/place.tcl
layout_script_3_2_stitch = flow/scan_stitch.tcl
layout_script_3_3_place = flow/detail_place.tcl
layout_script_4_1_cts = flow/cts.tcl
layout_script_5_1_groute = flow/global_route.tcl

layout_input_2_1_floorplan = $(LAYOUT_NETLIST)
layout_input_2_2_macros = $(LAYOUT_DIR)/2_1_floorplan.odb
layout_input_2_3_pins = $(LAYOUT_DIR)/2_2_macros.odb
layout_input_2_4_taps = $(LAYOUT_DIR)/2_3_pins.odb
layout_input_2_5_pdn = $(LAYOUT_DIR)/2_4_taps.odb
layout_input_2_6_scan = $(LAYOUT_DIR)/2_5_pdn.odb
layout_input_3_1_gplace = $(LAYOUT_DIR)/2_6_scan.odb
layout_input_3_2_stitch = $(LAYOUT_DIR)/3_1_gplace.odb
layout_input_3_3_place = $(LAYOUT_DIR)/3_2_stitch.odb
layout_input_4_1_cts = $(LAYOUT_DIR)/3_3_place.odb
layout_input_5_1_groute = $(LAYOUT_DIR)/4_1_cts.odb

# A stage reruns only when the content of one of its inputs changed
layout_sums = $(patsubst %,$(LAYOUT_DIR)/sums/%.sum,$(1))
layout_inputs = $(call layout_sums,$(layout_script_$(1)) flow/settings.tcl $(LAYOUT_SDC) $(LAYOUT_GRADE) \
  $(layout_input_$(1)))

$(LAYOUT_DIR)/sums/%.sum: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

$(foreach stage,$(LAYOUT_STAGES),$(eval $(LAYOUT_DIR)/$(stage).odb: $(call layout_inputs,$(stage))))

.PHONY: floorplan place-global place cts global-route layout-image layout-check
floorplan: $(LAYOUT_DIR)/2_6_scan.odb
place-global: $(LAYOUT_DIR)/3_2_stitch.odb
place: $(LAYOUT_DIR)/3_3_place.odb
cts: $(LAYOUT_DIR)/4_1_cts.odb
global-route: $(LAYOUT_DIR)/5_1_groute.odb

# Picture and floorplan check of the placed design
LAYOUT_IMAGE ?= runs/wou_place.png
layout-image: $(LAYOUT_DIR)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LAYOUT_DIR)/3_3_place.def IMAGE=$(LAYOUT_IMAGE) \
	  openroad -exit -no_splash scripts/layout_image.tcl

layout-check: $(LAYOUT_DIR)/3_3_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/3_3_place.def --settings flow/settings.tcl
