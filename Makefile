# mardin-pg build: synthesis, layout to GDS, and the checks that CI runs

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

DESIGN := vpg_chip
NETLIST ?= build/synth/$(DESIGN).v
LAYOUT_DIR ?= build/layout
FLOW_SDC ?= constraints/vpg_chip.func.sdc
SHIFT_SDC ?= constraints/vpg_chip.shift.sdc
FLOW_THREADS ?= 4
export LAYOUT_DIR FLOW_THREADS

# Tool rules: synthesis, equivalence, place and route, simulation
include $(sort $(wildcard tools/*.mk))

# The project's own checks of power, drop, gating and memory enables
include $(wildcard checks/*.mk)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_HOOKS)
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_swap.tcl \
	flow/pdn.tcl $(NETLIST) $(FLOW_CONSTRAINTS)
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/place_anchors.tcl flow/scan_stitch.tcl $(LAYOUT_DIR)/1_floorplan.odb $(FLOW_CONSTRAINTS)
CTS_INPUTS := $(FLOW_COMMON) flow/cts.tcl $(LAYOUT_DIR)/2_place.odb $(FLOW_CONSTRAINTS)
GLOBAL_ROUTE_INPUTS := $(FLOW_COMMON) flow/global_route.tcl flow/shift_hold.tcl $(LAYOUT_DIR)/3_cts.odb $(FLOW_CONSTRAINTS)
ROUTE_INPUTS := $(FLOW_COMMON) flow/route.tcl $(LAYOUT_DIR)/4_global_route.odb
REPAIR_INPUTS := $(FLOW_COMMON) flow/route_repair.tcl $(LAYOUT_DIR)/5_route.odb $(FLOW_CONSTRAINTS)
FINISH_INPUTS := $(FLOW_COMMON) flow/finish.tcl $(LAYOUT_DIR)/5_repair.odb $(FLOW_CONSTRAINTS)

.PHONY: floorplan place cts global-route route route-repair final timing gds layout picture check-place check-clock \
	check-clock-bad check-floorplan signoff-early ci-layout FORCE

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
$(LAYOUT_DIR)/cts.stamp: STAGE_INPUTS = $(CTS_INPUTS)
$(LAYOUT_DIR)/cts.stamp: STAGE_COMMAND = $(call pnr_stage,cts) $(FLOW_SDC)
$(LAYOUT_DIR)/cts.stamp: $(LAYOUT_DIR)/2_place.odb
$(LAYOUT_DIR)/global_route.stamp: STAGE_INPUTS = $(GLOBAL_ROUTE_INPUTS)
$(LAYOUT_DIR)/global_route.stamp: STAGE_COMMAND = $(call pnr_stage,global_route) $(FLOW_SDC) $(call pnr_stage,shift_hold) $(SHIFT_SDC)
$(LAYOUT_DIR)/global_route.stamp: $(LAYOUT_DIR)/3_cts.odb
$(LAYOUT_DIR)/route.stamp: STAGE_INPUTS = $(ROUTE_INPUTS)
$(LAYOUT_DIR)/route.stamp: STAGE_COMMAND = $(call pnr_stage,route) $(FLOW_SDC)
$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/4_global_route.odb
$(LAYOUT_DIR)/repair.stamp: STAGE_INPUTS = $(REPAIR_INPUTS)
$(LAYOUT_DIR)/repair.stamp: STAGE_COMMAND = $(call pnr_stage,route_repair) $(FLOW_SDC)
$(LAYOUT_DIR)/repair.stamp: $(LAYOUT_DIR)/5_route.odb
$(LAYOUT_DIR)/finish.stamp: STAGE_INPUTS = $(FINISH_INPUTS)
$(LAYOUT_DIR)/finish.stamp: STAGE_COMMAND = $(call pnr_stage,finish) $(FLOW_SDC)
$(LAYOUT_DIR)/finish.stamp: $(LAYOUT_DIR)/5_repair.odb

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
global-route: $(LAYOUT_DIR)/4_global_route.odb
route: $(LAYOUT_DIR)/5_route.odb
route-repair: $(LAYOUT_DIR)/5_repair.odb
final: $(LAYOUT_DIR)/6_final.odb
timing: $(LAYOUT_DIR)/timing_slow.rpt $(LAYOUT_DIR)/timing_fast.rpt
gds: $(LAYOUT_DIR)/$(DESIGN).gds
layout: gds timing check-clock

# Chip GDS: cells, SRAMs and pads streamed from the DEF, then seal ring and metal fill
GDS_INPUTS := flow/gds.py flow/gds_fill.py flow/check_floorplan.py flow/settings.tcl

$(LAYOUT_DIR)/gds.stamp: STAGE_INPUTS = $(LAYOUT_DIR)/6_final.def $(GDS_INPUTS)
$(LAYOUT_DIR)/gds.stamp: STAGE_COMMAND = klayout flow/gds.py
$(LAYOUT_DIR)/gds.stamp: $(LAYOUT_DIR)/6_final.def

$(LAYOUT_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/gds.stamp
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -zz -n sg13g2 -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds=$@ -rd work=$(LAYOUT_DIR)/gds \
		> $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep -E '^GDS:' $(LAYOUT_DIR)/gds.log

# Picture of the routed chip for the README
PICTURE := doc/layout.png

picture: $(PICTURE)

$(PICTURE): $(LAYOUT_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_SIZE=900 \
		openroad -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# Floorplan and scan targets held against the placed design and the settings
check-floorplan: $(LAYOUT_DIR)/2_place.def
	python3 flow/check_floorplan.py --def $< --settings flow/settings.tcl

# Sign-off's constraint and tap checks on the placed DEF
signoff-early: $(LAYOUT_DIR)/2_place.def
	signoff run signoff/vpg_chip.toml --early $< --out build/signoff_early

ci-layout: place check-place signoff-early check-floorplan

# Equivalence of the placed netlist, with scan, against the RTL
equivalence-place: $(LAYOUT_DIR)/2_place.odb
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/2_place.v

# Function checks of sign-off: lock, design, bench, coverage and mutants
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Hand-off views: GDS, abstract, timing models, final netlist, parasitics,
# constraints, and the power reports that make check-power leaves there
HANDOFF_DIR ?= build/handoff

HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
	$(foreach corner,slow typ fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach mode,func mbist shift common,$(DESIGN).$(mode).sdc) \
	$(foreach run,idle one_port workload,power_$(run).rpt)

handoff: gds timing
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	cp $(LAYOUT_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	for mode in func mbist shift common; do cp constraints/$(DESIGN).$$mode.sdc $(HANDOFF_DIR)/; done
	for corner in slow typ fast; do \
		FLOW_DB=$(LAYOUT_DIR)/6_final.odb FLOW_SDC="$(FLOW_SDC)" FLOW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
			$(PNR) $(PNR_OPTIONS) flow/handoff.tcl > $(LAYOUT_DIR)/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(LAYOUT_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory check-power HANDOFF_DIR=$(HANDOFF_DIR)
	@missing=""; for view in $(HANDOFF_VIEWS); do [ -s $(HANDOFF_DIR)/$$view ] || missing="$$missing $$view"; done; \
		if [ -n "$$missing" ]; then echo "Handoff: FAIL, missing or empty:$$missing"; exit 1; fi
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)

# Continuous integration: every step runs, and the last line counts them
CI_STEPS := signoff-function ci-layout equivalence-place xcheck

.PHONY: ci equivalence-place signoff-function signoff handoff check-wiring check-wiring-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off from a clean checkout: the chip to GDS, the sign-off command, then the project's own checks
OWN_CHECKS := check-clock check-clock-bad check-floorplan check-wiring check-wiring-bad xcheck scan-sim bist-sim bist-fault checks

# Signal wiring of the routed chip on Metal1 to Metal5; the chip's ports are
# the bond pads on TopMetal2 and are not wiring
check-wiring: $(LAYOUT_DIR)/6_final.def
	python3 flow/check_floorplan.py --def $< --settings flow/settings.tcl --only "signal wiring" --only "port pads"

# The same on a bad input, the clk port's shape moved to Metal5: it must fail
check-wiring-bad: $(LAYOUT_DIR)/6_final.def
	python3 tests/cases/bad_port_pad.py $< $(LAYOUT_DIR)/bad_port_pad.def
	@if python3 flow/check_floorplan.py --def $(LAYOUT_DIR)/bad_port_pad.def --settings flow/settings.tcl \
		--only "port pads" > $(LAYOUT_DIR)/bad_port_pad.log; then \
		cat $(LAYOUT_DIR)/bad_port_pad.log; echo "Wiring check on the moved port: passed, which it must not"; exit 1; fi
	@grep -E '^FAIL port pads: clk has shapes' $(LAYOUT_DIR)/bad_port_pad.log

signoff: layout
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) || true
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/$(DESIGN)/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0
