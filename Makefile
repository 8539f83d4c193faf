# mardin-pg build: synthesis, layout through placement, and the checks that CI runs

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

NETLIST ?= build/synth/vpg_chip.v
LAYOUT_DIR ?= build/layout
FLOW_SDC ?= constraints/vpg_chip.func.sdc
FLOW_THREADS ?= 4
export LAYOUT_DIR FLOW_THREADS

# Tool rules: synthesis, equivalence, place and route
include $(sort $(wildcard tools/*.mk))

FLOW_COMMON := flow/settings.tcl flow/setup.tcl
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_swap.tcl \
	flow/pdn.tcl $(NETLIST) $(wildcard constraints/*.sdc)
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/place_checks.tcl \
	$(LAYOUT_DIR)/1_floorplan.odb $(wildcard constraints/*.sdc)

.PHONY: floorplan place picture check-floorplan signoff-early ci-layout FORCE

# Content stamps: a stage reruns when the content of its inputs or its command changes, not their dates
$(LAYOUT_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS); echo '$(STAGE_COMMAND)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/floorplan.stamp: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/floorplan.stamp: STAGE_COMMAND = $(call pnr_stage,floorplan) $(NETLIST) $(FLOW_SDC)
$(LAYOUT_DIR)/floorplan.stamp: $(NETLIST)
$(LAYOUT_DIR)/place.stamp: STAGE_INPUTS = $(PLACE_INPUTS)
$(LAYOUT_DIR)/place.stamp: STAGE_COMMAND = $(call pnr_stage,place) $(FLOW_SDC)
$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/1_floorplan.odb

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb

# Picture of the placed design
picture: $(LAYOUT_DIR)/2_place.png

$(LAYOUT_DIR)/2_place.png: $(LAYOUT_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=4 \
		openroad -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# Floorplan and scan targets held against the placed design and the settings
check-floorplan: $(LAYOUT_DIR)/2_place.def
	python3 flow/check_floorplan.py --def $< --settings flow/settings.tcl

# Sign-off's constraint and tap checks on the placed DEF
signoff-early: $(LAYOUT_DIR)/2_place.def
	signoff run signoff/vpg_chip.toml --early $< --out build/signoff_early

ci-layout: place signoff-early check-floorplan
