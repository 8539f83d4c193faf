# mardin-pg build: synthesis, layout to GDS, and the checks that CI runs

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

DESIGN := vpg_chip
NETLIST ?= build/synth/$(DESIGN).v
LAYOUT_DIR ?= build/layout
FLOW_SDC ?= constraints/vpg_chip.func.sdc
SHIFT_SDC ?= constraints/vpg_chip.shift.sdc
FLOW_THREADS ?= 4
FLOW_SETTINGS ?=
export LAYOUT_DIR FLOW_THREADS FLOW_SETTINGS

# Tool rules: synthesis, equivalence, place and route, simulation
include $(sort $(wildcard tools/*.mk))

# The project's own checks of power, drop, gating and memory enables
include $(wildcard checks/*.mk)

# Release 1.4's revision: its bench cases and bad designs
include $(wildcard metal/*.mk)

# Release 1.5: the sequencer and sync mends, their bench cases and checks
include $(wildcard r15/*.mk)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_HOOKS) $(FLOW_SETTINGS) $(FLOW_SETTINGS_INPUTS)
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_swap.tcl \
	flow/gate_merge.tcl flow/spares.tcl flow/pdn.tcl $(NETLIST) $(FLOW_CONSTRAINTS)
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/place_anchors.tcl flow/scan_stitch.tcl $(LAYOUT_DIR)/1_floorplan.odb $(FLOW_CONSTRAINTS)
CTS_INPUTS := $(FLOW_COMMON) flow/cts.tcl $(LAYOUT_DIR)/2_place.odb $(FLOW_CONSTRAINTS)
GLOBAL_ROUTE_INPUTS := $(FLOW_COMMON) flow/global_route.tcl flow/shift_hold.tcl $(LAYOUT_DIR)/3_cts.odb $(FLOW_CONSTRAINTS)
ROUTE_INPUTS := $(FLOW_COMMON) flow/route.tcl $(LAYOUT_DIR)/4_global_route.odb
REPAIR_INPUTS := $(FLOW_COMMON) flow/route_repair.tcl flow/route_eco.tcl flow/clock_trim.tcl flow/spare_access.tcl flow/metal_ports.tcl flow/eco_route.tcl \
	$(LAYOUT_DIR)/5_route.odb $(FLOW_CONSTRAINTS)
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
$(LAYOUT_DIR)/repair.stamp: STAGE_COMMAND = $(call pnr_stage,route_repair) $(FLOW_SDC) $(ROUTE_REPAIR_PASSES)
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
# A part may set the gap between the poly and Activ bars of the fill tile (um)
# and the count of Activ bars in the tile
GDS_FILL_GAP ?=
GDS_FILL_BARS ?=
GDS_OPTIONS = $(if $(GDS_FILL_GAP), -rd fill_gap=$(GDS_FILL_GAP))$(if $(GDS_FILL_BARS), -rd fill_bars=$(GDS_FILL_BARS))

$(LAYOUT_DIR)/gds.stamp: STAGE_COMMAND = klayout flow/gds.py$(GDS_OPTIONS)
$(LAYOUT_DIR)/gds.stamp: $(LAYOUT_DIR)/6_final.def

$(LAYOUT_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/gds.stamp
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -zz -n sg13g2 -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds=$@ -rd work=$(LAYOUT_DIR)/gds$(GDS_OPTIONS) \
		> $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep -E '^GDS:' $(LAYOUT_DIR)/gds.log

# Picture of the routed chip for the README
PICTURE := doc/layout.png

picture: $(PICTURE)

PICTURE_MARK ?=

$(PICTURE): $(LAYOUT_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_SIZE=900 PICTURE_MARK='$(PICTURE_MARK)' \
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

# A speed grade adds its own constraint files, which read the release's
HANDOFF_GRADE_SDC ?=
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
	$(foreach corner,slow typ fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach mode,func mbist shift common,$(DESIGN).$(mode).sdc) $(notdir $(HANDOFF_GRADE_SDC)) \
	$(foreach run,idle one_port workload,power_$(run).rpt)

handoff: gds timing
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	cp $(LAYOUT_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	for mode in func mbist shift common; do cp constraints/$(DESIGN).$$mode.sdc $(HANDOFF_DIR)/; done
	$(if $(HANDOFF_GRADE_SDC),cp $(HANDOFF_GRADE_SDC) $(HANDOFF_DIR)/)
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
CI_STEPS := signoff-function ci-layout equivalence-place xcheck eco-function check-eco-cases check-125-cases check-125-claims-bad \
	check-125-workload check-125-workload-bad metal-function check-metal-cases check-metal-cases-bad metal-bench-bad \
	r15-function r15g-function check-r15-cases check-r15-cases-bad r15-bench-unmended r15-bench-rows-before \
	r15-bench-search-before r15-bench-thresholds-before r15-bench-rows-eight-before r15-bench-mended check-wide-space-bad

.PHONY: ci equivalence-place signoff-function signoff handoff check-wiring check-wiring-bad check-wide-space check-wide-space-bad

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
OWN_CHECKS := check-clock check-clock-bad check-floorplan check-wiring check-wiring-bad check-wide-space xcheck scan-sim bist-sim bist-fault checks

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

# TopMetal2 space beside lines wider than 5.0 um (the kit's recommended rule
# TM2.bR), the project's own deck that the sign-off's DRC runs as well
WIDE_SPACE_DIR = $(LAYOUT_DIR)/wide_space
WIDE_SPACE_RUN = klayout -b -r checks/wide_metal_space.drc -rd top_cell=$(DESIGN)

check-wide-space: $(LAYOUT_DIR)/$(DESIGN).gds
	@mkdir -p $(WIDE_SPACE_DIR) && rm -f $(WIDE_SPACE_DIR)/chip.lyrdb
	$(WIDE_SPACE_RUN) -rd input=$(abspath $<) -rd report=$(abspath $(WIDE_SPACE_DIR))/chip.lyrdb > $(WIDE_SPACE_DIR)/chip.log 2>&1 \
		|| { tail -20 $(WIDE_SPACE_DIR)/chip.log; exit 1; }
	python3 checks/drc_markers.py $(WIDE_SPACE_DIR)/chip.lyrdb --rule TM2.bR

# The same deck on line pairs of which two break the rule: it must mark those two
check-wide-space-bad:
	@mkdir -p build/wide_space && rm -f build/wide_space/bad.gds build/wide_space/bad.lyrdb
	python3 tests/cases/wide_metal_space.py build/wide_space/bad.gds
	$(WIDE_SPACE_RUN) -rd input=$(abspath build/wide_space/bad.gds) -rd report=$(abspath build/wide_space)/bad.lyrdb > build/wide_space/bad.log 2>&1 \
		|| { tail -20 build/wide_space/bad.log; exit 1; }
	python3 checks/drc_markers.py build/wide_space/bad.lyrdb --rule TM2.bR --expect 2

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

# Release 1.1, the fail stop as an ECO on the routed 1.0 chip. The patches in
# eco/ are applied to a copy of the RTL, bench, model and case generator, and
# only files whose content changed are rewritten, so that later stages rerun
# on content alone.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL := $(addprefix $(ECO_SRC)/,$(BASE_RTL))

.PHONY: eco-src eco-synth

# Rules of the ECO's own stages; the sub-makes that run the 1.0 rules on the
# ECO's files leave them out
ifndef ECO_SUBMAKE
eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(BASE_RTL) $(wildcard tb/*.sv model/*.py) tests/cases/generate.py FORCE
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new/tests/cases
	@cp -r rtl tb model $(ECO_DIR)/src.new/
	@cp tests/cases/generate.py $(ECO_DIR)/src.new/tests/cases/
	@for patch in $(ECO_PATCHES); do \
		patch -s -d $(ECO_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC) && rsync -rc --delete --exclude patched.stamp $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@cat $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patched RTL, synthesized with the 1.0 settings
eco-synth: $(ECO_DIR)/synth/vpg_chip.v

$(ECO_DIR)/synth/vpg_chip.v: $(ECO_SRC)/patched.stamp
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)"
endif

# The ECO stage: registers whose next state changes and the cones that the
# patched netlist gives them, then the edit of the routed 1.0 database
ECO_LAYOUT := $(ECO_DIR)/layout
BASE_LAYOUT := build/layout
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_INPUTS := $(FLOW_COMMON) flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/finish.tcl $(FLOW_CONSTRAINTS) \
	$(BASE_LAYOUT)/6_final.odb $(BASE_LAYOUT)/scan_chains.rpt $(ECO_LAYOUT)/patch.tcl

.PHONY: eco-patch eco-layout eco-gds eco-timing

eco-patch: $(ECO_LAYOUT)/patch.tcl

# Rules of the ECO's own stages; the sub-make that runs the 1.0 rules on the
# ECO's folder leaves them out
ifndef ECO_SUBMAKE
$(ECO_LAYOUT)/patch.tcl: flow/eco_cones.py $(BASE_LAYOUT)/6_final.v $(ECO_DIR)/synth/vpg_chip.v
	@mkdir -p $(ECO_LAYOUT)
	python3 flow/eco_cones.py --old $(BASE_LAYOUT)/6_final.v --new $(ECO_DIR)/synth/vpg_chip.v \
		--liberty $(ECO_LIBERTY) --out $@ --report $(ECO_LAYOUT)/patch.rpt

$(ECO_LAYOUT)/eco.stamp: STAGE_INPUTS = $(ECO_INPUTS)
$(ECO_LAYOUT)/eco.stamp: STAGE_COMMAND = $(call pnr_stage,eco) $(FLOW_SDC)
$(ECO_LAYOUT)/eco.stamp: $(ECO_LAYOUT)/patch.tcl $(BASE_LAYOUT)/6_final.odb

$(ECO_LAYOUT)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS); echo '$(STAGE_COMMAND)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO session, then the same final checks and views as release 1.0
$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/eco.stamp
	FLOW_DB=$(BASE_LAYOUT)/6_final.odb FLOW_SDC="$(FLOW_SDC)" LAYOUT_DIR=$(ECO_LAYOUT) \
		$(PNR) $(PNR_OPTIONS) flow/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep -E '^(ECO: [0-9]|Scan|Route|Setup|Hold|Limits)' $(ECO_LAYOUT)/eco.log
	FLOW_DB=$(ECO_LAYOUT)/7_eco.odb FLOW_SDC="$(FLOW_SDC)" LAYOUT_DIR=$(ECO_LAYOUT) \
		$(PNR) $(PNR_OPTIONS) flow/finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 || { tail -20 $(ECO_LAYOUT)/finish.log; exit 1; }
	@grep -E '^Design area' $(ECO_LAYOUT)/finish.log
	@# the outline and floorplan are the 1.0 chip's, which the floorplan checks read
	cp $(BASE_LAYOUT)/1_floorplan.def $(BASE_LAYOUT)/floorplan.log $(ECO_LAYOUT)/

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/scan_chains.rpt: $(ECO_LAYOUT)/6_final.odb
	@test -f $@

eco-layout: $(ECO_LAYOUT)/6_final.odb
endif

# GDS, timing and clock reports of the ECO database, by the rules of release
# 1.0 with the layout folder moved
ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 LAYOUT_DIR=$(ECO_LAYOUT)

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-timing: eco-layout
	$(ECO_MAKE) timing

# The ECO's frozen table, written from the stage's reports of its cells
.PHONY: eco-frozen check-eco-frozen

eco-frozen: eco-layout
	python3 flow/eco_frozen.py --cells $(ECO_LAYOUT)/eco_cells.rpt \
		--start $(BASE_LAYOUT)/6_final.def --out signoff/vpg_chip_eco.frozen.toml

# The committed table must be the one that this ECO run gives
check-eco-frozen: eco-layout
	python3 flow/eco_frozen.py --cells $(ECO_LAYOUT)/eco_cells.rpt \
		--start $(BASE_LAYOUT)/6_final.def --out $(ECO_LAYOUT)/frozen.toml
	@diff signoff/vpg_chip_eco.frozen.toml $(ECO_LAYOUT)/frozen.toml \
		&& echo "Frozen table: the committed one matches this ECO run" \
		|| { echo "Frozen table: the committed one differs from this ECO run (make eco-frozen)"; exit 1; }

# Sign-off of release 1.1: the ECO database to GDS, the sign-off command with
# the ECO's configuration, then the project's own checks on the ECO database
ECO_SIGNOFF_CONFIG := signoff/vpg_chip_eco.toml
ECO_OWN_MAKE = $(ECO_MAKE) POWER_DIR=$(ECO_DIR)/power SCAN_NETLIST=$(ECO_LAYOUT)/6_final.v \
	SCAN_REPORT=$(ECO_LAYOUT)/scan_chains.rpt
ECO_OWN_CHECKS := check-clock check-clock-bad check-wiring check-wiring-bad check-wide-space scan-sim bist-sim bist-fault checks

.PHONY: signoff-eco handoff-eco eco-check-floorplan eco-xcheck

# Floorplan targets on the routed ECO chip, whose outline and macros are the
# 1.0 chip's; the placed-design checks of scan wiring and utilization read a
# placement before the tree and fill, so the chains are held to their lengths
# in the ECO's scan report here, and shifted by make scan-sim
eco-check-floorplan: eco-layout
	python3 flow/check_floorplan.py --def $(ECO_LAYOUT)/6_final.def --settings flow/settings.tcl \
		--only "square die" --only "macro orientation" --only "macro spacing" --only halos --only "macro clocks" \
		--only "signal layers" --only "clock layers" --only "route adjustments" --only "supply layers"
	@awk '/^chain/ { print "Scan: chain " $$2 ", " $$5 " registers"; n[$$2] = $$5 } \
		END { lo = 1e9; hi = 0; for (c in n) { if (n[c] < lo) lo = n[c]; if (n[c] > hi) hi = n[c] } \
		if (length(n) != 4 || hi - lo > 1) { print "FAIL scan chain lengths: " lo " to " hi; exit 1 } \
		print "PASS scan chain lengths: " lo " to " hi ", within one register" }' $(ECO_LAYOUT)/scan_chains.rpt

# Four-state reset check of the patched RTL
eco-xcheck: eco-src
	$(ECO_MAKE) xcheck XCHECK_DESIGN="$(ECO_RTL)"

signoff-eco: eco-gds eco-timing
	$(ECO_MAKE) check-clock
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/vpg_chip_eco || true
	@passed=0; failed=0; \
	for step in check-eco-frozen eco-check-floorplan eco-xcheck; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(ECO_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(ECO_OWN_MAKE) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/vpg_chip_eco/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0

# Hand-off views of release 1.1, by the 1.0 rule on the ECO database
handoff-eco: eco-gds eco-timing
	$(ECO_OWN_MAKE) handoff HANDOFF_DIR=$(ECO_DIR)/handoff

# Release 1.1 function checks on the patched RTL and bench, in CI too
.PHONY: eco-function check-eco-cases

eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out build/signoff_eco_function

# The patched generator must write every committed case file as it stands
check-eco-cases: eco-src
	cd $(ECO_SRC) && python3 tests/cases/generate.py > generate.log
	@failed=0; for case in tests/cases/*.hex; do \
		case $$case in *_125.hex|*/metal_*.hex) continue;; esac; \
		cmp -s $$case $(ECO_SRC)/$$case || { echo "$$case differs from the patched generator's"; failed=1; }; \
	done; \
	for case in $(ECO_SRC)/tests/cases/*.hex; do \
		[ -f tests/cases/$$(basename $$case) ] || { echo "$$(basename $$case) is not committed"; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "Case files: every one equals the patched generator's"

# Picture of the routed 1.1 chip for the README
.PHONY: eco-picture

eco-picture: eco-layout
	$(ECO_MAKE) picture PICTURE=doc/layout_1.1.png

# Vector window and strobe bound at the pins of the routed chip, one corner
# to a session (runs/eco_window.rst); make layout or make eco-layout first
.PHONY: port-window eco-port-window

port-window:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	for corner in slow fast; do \
		FLOW_DB=$(LAYOUT_DIR)/6_final.odb FLOW_SDC="$(FLOW_SDC)" FLOW_CORNER=$$corner \
			$(PNR) $(PNR_OPTIONS) flow/port_window.tcl > $(LAYOUT_DIR)/port_window_$$corner.log 2>&1 \
			|| { tail -20 $(LAYOUT_DIR)/port_window_$$corner.log; exit 1; }; \
	done
	@cat $(LAYOUT_DIR)/port_window_slow.rpt $(LAYOUT_DIR)/port_window_fast.rpt

eco-port-window: eco-layout
	$(ECO_MAKE) port-window

# Worst setup slack of the path classes that the grade's trial tracks, at the
# slow corner of the routed chip (runs/grade125_trial.rst): make grade-class-slack
.PHONY: class-slack
class-slack:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	FLOW_DB=$(LAYOUT_DIR)/6_final.odb FLOW_SDC="$(FLOW_SDC)" FLOW_CORNER=slow \
		$(PNR) $(PNR_OPTIONS) flow/class_slack.tcl > $(LAYOUT_DIR)/class_slack_slow.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/class_slack_slow.log; exit 1; }
	@cat $(LAYOUT_DIR)/class_slack_slow.rpt

# Trial of the ECO's routing with the other wires held, beyond a halo in
# microns round the cells that it places (runs/eco_held_route.rst), into a
# folder of its own: make eco-held-trial ECO_HOLD=20. The release routes
# incrementally. Its sign-off groups run with a frozen table of the trial's
# own cells, in a configuration written beside it.
ECO_HOLD ?= 0
ECO_TRIAL = $(ECO_DIR)/held_$(ECO_HOLD)
.PHONY: eco-held-trial

eco-held-trial: $(ECO_LAYOUT)/patch.tcl $(BASE_LAYOUT)/6_final.odb
	@mkdir -p $(ECO_TRIAL)
	cp $(ECO_LAYOUT)/patch.tcl $(ECO_TRIAL)/
	FLOW_ECO_HOLD=$(ECO_HOLD) FLOW_DB=$(BASE_LAYOUT)/6_final.odb FLOW_SDC="$(FLOW_SDC)" LAYOUT_DIR=$(ECO_TRIAL) \
		$(PNR) $(PNR_OPTIONS) flow/eco.tcl > $(ECO_TRIAL)/eco.log 2>&1 || { tail -20 $(ECO_TRIAL)/eco.log; exit 1; }
	@grep -E '^(ECO route: pass|ECO: [0-9]|Route|Setup|Hold)' $(ECO_TRIAL)/eco.log
	FLOW_DB=$(ECO_TRIAL)/7_eco.odb FLOW_SDC="$(FLOW_SDC)" LAYOUT_DIR=$(ECO_TRIAL) \
		$(PNR) $(PNR_OPTIONS) flow/finish.tcl > $(ECO_TRIAL)/finish.log 2>&1 || { tail -20 $(ECO_TRIAL)/finish.log; exit 1; }
	python3 flow/eco_frozen.py --cells $(ECO_TRIAL)/eco_cells.rpt \
		--start $(BASE_LAYOUT)/6_final.def --out $(ECO_TRIAL)/frozen.toml
	sed -e 's|signoff/vpg_chip_eco.frozen.toml|$(ECO_TRIAL)/frozen.toml|' \
		-e 's|^name = .*|name = "vpg_chip_eco_held_$(ECO_HOLD)"|' \
		-e 's|^layout_dir = .*|layout_dir = "$(ECO_TRIAL)"|' $(ECO_SIGNOFF_CONFIG) > $(ECO_TRIAL)/trial.toml
	signoff run $(ECO_TRIAL)/trial.toml --only frozen,routing,antenna --out $(ECO_TRIAL)/signoff

# Release 1.2, the 125 MHz grade: a new implementation of the 1.1 function
# from RTL. The eco/ patches and then the grade's own in grade125/ are
# applied to a copy of the RTL, bench, model and case generator, and only
# files whose content changed are rewritten.
GRADE_DIR := build/grade125
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade125/*.patch))
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(BASE_RTL))

.PHONY: grade-src

grade-src: $(GRADE_SRC)/patched.stamp

$(GRADE_SRC)/patched.stamp: $(GRADE_PATCHES) $(BASE_RTL) $(wildcard tb/*.sv model/*.py) tests/cases/generate.py FORCE
	@rm -rf $(GRADE_DIR)/src.new && mkdir -p $(GRADE_DIR)/src.new/tests/cases
	@cp -r rtl tb model $(GRADE_DIR)/src.new/
	@cp tests/cases/generate.py $(GRADE_DIR)/src.new/tests/cases/
	@for patch in $(GRADE_PATCHES); do \
		patch -s -d $(GRADE_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(GRADE_SRC) && rsync -rc --delete --exclude patched.stamp $(GRADE_DIR)/src.new/ $(GRADE_SRC)/
	@rm -rf $(GRADE_DIR)/src.new
	@cat $(GRADE_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The grade's RTL, synthesized against its own constraints
GRADE_SDC := constraints/vpg_chip_125.func.sdc
GRADE_SHIFT_SDC := constraints/vpg_chip_125.shift.sdc

.PHONY: grade-synth

grade-synth: $(GRADE_DIR)/synth/vpg_chip.v

ifndef ECO_SUBMAKE
$(GRADE_DIR)/synth/vpg_chip.v: $(GRADE_SRC)/patched.stamp $(GRADE_SDC)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_RTL="$(GRADE_RTL)" SYNTH_SDC=$(GRADE_SDC)
endif

# Releases 1.0 to 1.3 and the 1.4 base stay as released: their final DEF
# and GDS (dates cleared) against the digests of clean builds, 1.0 and 1.1
# taken before the grade's first change, 1.2 before the low-power build's,
# 1.3 before the spare-cell base's and the base at its sign-off
# (runs/release_layouts.rst)
RELEASE_LAYOUTS := 1.0/6_final.def=$(BASE_LAYOUT)/6_final.def 1.0/vpg_chip.gds=$(BASE_LAYOUT)/vpg_chip.gds \
	1.1/6_final.def=$(ECO_LAYOUT)/6_final.def 1.1/vpg_chip.gds=$(ECO_LAYOUT)/vpg_chip.gds \
	1.2/6_final.def=$(GRADE_DIR)/layout/6_final.def 1.2/vpg_chip.gds=$(GRADE_DIR)/layout/vpg_chip.gds \
	1.3/6_final.def=build/lowpower/layout/6_final.def 1.3/vpg_chip.gds=build/lowpower/layout/vpg_chip.gds \
	1.4-base/6_final.def=build/spare/layout/6_final.def 1.4-base/vpg_chip.gds=build/spare/layout/vpg_chip.gds

.PHONY: check-release-layouts check-release-layouts-bad

check-release-layouts: gds eco-gds grade-gds lowpower-gds spare-gds
	python3 flow/layout_digest.py $(RELEASE_LAYOUTS) > build/release_layouts.sha256
	@diff runs/release_layouts.sha256 build/release_layouts.sha256 \
		&& echo "Release layouts: 1.0, 1.1, 1.2, 1.3 and the 1.4 base equal their recorded digests" \
		|| { echo "Release layouts: FAIL, a digest differs from runs/release_layouts.sha256"; exit 1; }

# The same compare on a 1.0 DEF with one component moved by a grid step: it must fail
check-release-layouts-bad: $(BASE_LAYOUT)/6_final.def
	python3 tests/cases/move_component.py $< build/moved.def
	python3 flow/layout_digest.py 1.0/6_final.def=build/moved.def > build/moved.sha256
	@if grep -qxF "$$(grep ' 1.0/6_final.def$$' runs/release_layouts.sha256)" build/moved.sha256; then \
		echo "Release layouts: the moved component went unseen, which it must not"; exit 1; fi
	@echo "Release layouts: the moved component changes the 1.0 DEF digest, as it must"

# The grade's layout: the 1.0 flow and floorplan with the grade's netlist,
# constraints and settings, in a folder of its own
GRADE_LAYOUT := $(GRADE_DIR)/layout
GRADE_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_LAYOUT) NETLIST=$(GRADE_DIR)/synth/vpg_chip.v \
	FLOW_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_SETTINGS=grade125/settings.tcl \
	FLOW_SETTINGS_INPUTS="grade125/wire_rc.tcl flow/signoff_rc.tcl" CLOCK_SDC_PREFIX=constraints/vpg_chip_125

.PHONY: grade-place grade-layout

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-layout: grade-synth
	$(GRADE_MAKE) layout

grade-%: grade-synth
	$(GRADE_MAKE) $*

# Sign-off of release 1.2: the grade's layout to GDS, the sign-off command
# with the grade's configuration, then the project's own checks on the
# grade's chip, with its bench copy, cases and period
GRADE_SIGNOFF_CONFIG := signoff/vpg_chip_125.toml
GRADE_OWN_MAKE = $(GRADE_MAKE) POWER_DIR=$(GRADE_DIR)/power SIM_DIR=$(GRADE_DIR)/sim BIST_DIR=$(GRADE_DIR)/bist \
	SCAN_NETLIST=$(GRADE_LAYOUT)/6_final.v SCAN_REPORT=$(GRADE_LAYOUT)/scan_chains.rpt \
	POWER_TB=$(GRADE_SRC)/tb/vpg_chip_tb.sv POWER_CASE_SUFFIX=_125 POWER_PERIOD_ARGS=+period_ns=8.0 \
	POWER_SDC_PREFIX=constraints/vpg_chip_125 BIST_TB=$(GRADE_SRC)/tb/vpg_chip_tb.sv BIST_CASE=mbist_125 BIST_CLK_NS=8.0 \
	XCHECK_DESIGN="$(GRADE_RTL)" HANDOFF_GRADE_SDC="$(wildcard constraints/vpg_chip_125.*.sdc)"
GRADE_OWN_CHECKS := check-clock check-clock-bad check-floorplan check-wiring check-wiring-bad check-wide-space xcheck scan-sim \
	bist-sim bist-fault checks
GRADE_CHECKS := check-125-cases check-125-claims-bad check-125-workload check-125-workload-bad grade-correlate

.PHONY: signoff-125 handoff-125 grade-picture grade-correlate

signoff-125: grade-layout
	signoff run $(GRADE_SIGNOFF_CONFIG) --out build/signoff/vpg_chip_125 || true
	@passed=0; failed=0; \
	for step in $(GRADE_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(GRADE_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(GRADE_OWN_MAKE) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/vpg_chip_125/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0

# One of the grade's own checks alone: make grade-own-check-clock
grade-own-%:
	$(GRADE_OWN_MAKE) $*

# Hand-off views of release 1.2, by the 1.0 rule on the grade's chip
handoff-125: grade-layout
	$(GRADE_OWN_MAKE) handoff HANDOFF_DIR=$(GRADE_DIR)/handoff

# Picture of the routed 1.2 chip for the README
grade-picture: grade-synth
	$(GRADE_MAKE) picture PICTURE=doc/layout_1.2.png

# The grade's generator writes every committed case, the 8.51 ns ones
# unchanged and the *_125 ones at 8.000 ns, release 1.5's aside
.PHONY: check-125-cases check-125-claims-bad

check-125-cases: grade-src
	rm -f $(GRADE_SRC)/tests/cases/*.hex
	cd $(GRADE_SRC) && python3 tests/cases/generate.py > generate.log && python3 tests/cases/generate.py --period-ns 8.0 > generate_125.log
	@failed=0; for case in tests/cases/*.hex; do \
		case $$case in */metal_*.hex) continue;; esac; \
		case " $(R15_CASES) " in *" $$(basename $$case) "*) continue;; esac; \
		cmp -s $$case $(GRADE_SRC)/$$case || { echo "$$case differs from the grade generator's"; failed=1; }; \
	done; \
	for case in $(GRADE_SRC)/tests/cases/*.hex; do \
		[ -f tests/cases/$$(basename $$case) ] || { echo "$$(basename $$case) is not committed"; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "Case files: every one equals the grade generator's at 8.51 and 8.000 ns"

# The grade's sign-off plays the parallel-BIST run that the locked limits name
# as the heaviest load, +test=mbist, which reads tests/cases/mbist.hex. That
# file must hold the same words as mbist_125.hex, the generator's case at
# 8.000 ns, so that the run is the grade's own case.
WORKLOAD_CASE ?= tests/cases/mbist.hex
check-125-workload:
	@mkdir -p build
	@grep -v '^//' $(WORKLOAD_CASE) > build/workload_words.txt
	@grep -v '^//' tests/cases/mbist_125.hex > build/workload_125_words.txt
	@if cmp -s build/workload_words.txt build/workload_125_words.txt; then \
		echo "Workload: $(WORKLOAD_CASE) holds the words of mbist_125.hex, the case at 8.000 ns"; \
	else echo "Workload: FAIL, $(WORKLOAD_CASE) differs from mbist_125.hex in its words"; exit 1; fi

# The same compare on a copy with one word changed: it must fail
check-125-workload-bad:
	@mkdir -p build
	sed '0,/^0701/s//0702/' tests/cases/mbist.hex > build/mbist_bad.hex
	@! cmp -s build/mbist_bad.hex tests/cases/mbist.hex || { echo "the bad copy equals the case file"; exit 1; }
	@if $(MAKE) --no-print-directory check-125-workload WORKLOAD_CASE=build/mbist_bad.hex; then \
		echo "Workload: the changed word went unseen, which it must not"; exit 1; fi
	@echo "Workload: the changed word fails the compare, as it must"

# A wait of 3 after each loops read meets 5 of the 40 loop cycles at 8.000 ns
# and must stop the generator
check-125-claims-bad: grade-src
	@if (cd $(GRADE_SRC) && python3 tests/cases/generate.py --period-ns 8.0 --parameter loops_read_wait=3) \
		> $(GRADE_SRC)/claims_bad.log 2>&1; then \
		cat $(GRADE_SRC)/claims_bad.log; echo "Claim check: the loops case with a wait of 3 passed, which it must not"; exit 1; fi
	@grep -E "^generate.py: claim not met, loops_125 at 8.000 ns: the SPI reads meet 5 of the 40" $(GRADE_SRC)/claims_bad.log

# Endpoint slacks of a routed database against sign-off's, one corner to a
# session: the releases' extraction (CORR_RC=flow) or sign-off's (signoff)
CORR_DB ?= $(LAYOUT_DIR)/6_final.odb
CORR_RC ?= signoff
CORR_DIR ?= build/corr/$(CORR_RC)
CORR_SDC ?= constraints/vpg_chip.func.sdc
CORR_SIGNOFF ?=
CORR_PATH := u_core.u_bridge.addr_q[2]$$_DFFE_PN0P_/CLK u_core.u_bridge.response_q[20]$$_DFFE_PN0P_/D

.PHONY: correlate-slack

correlate-slack: $(CORR_DB)
	@test -n "$(CORR_SIGNOFF)" || { echo "CORR_SIGNOFF: sign-off's timing/func folder"; exit 1; }
	@mkdir -p $(CORR_DIR)
	@for corner in slow fast; do \
	  FLOW_DB=$< FLOW_SDC=$(CORR_SDC) FLOW_CORNER=$$corner FLOW_RC=$(CORR_RC) LAYOUT_DIR=$(CORR_DIR) FLOW_THREADS=4 \
	    SLACK_FILE=$(CORR_DIR)/slack_$$corner.tsv SLACK_PATH='$(CORR_PATH)' \
	    $(PNR) -threads 4 -no_splash -exit flow/slack_endpoints.tcl > $(CORR_DIR)/slack_$$corner.log 2>&1 \
	    || { tail -20 $(CORR_DIR)/slack_$$corner.log; exit 1; }; \
	done
	@python3 flow/correlate_slack.py $(CORR_SIGNOFF)/slow_1p08V_125C/sta.tsv $(CORR_DIR)/slack_slow.tsv \
	  $(CORR_SIGNOFF)/fast_1p32V_m40C/sta.tsv $(CORR_DIR)/slack_fast.tsv > $(CORR_DIR)/correlate.txt; \
	  status=$$?; cat $(CORR_DIR)/correlate.txt; exit $$status

# The grade's routed chip against its own sign-off run
grade-correlate:
	$(MAKE) --no-print-directory correlate-slack CORR_DB=$(GRADE_LAYOUT)/6_final.odb CORR_SDC=$(GRADE_SDC) \
		CORR_DIR=$(GRADE_DIR)/correlate CORR_SIGNOFF=build/signoff/vpg_chip_125/timing/func FLOW_SETTINGS=grade125/settings.tcl

# Release 1.3, power recovery of the 117.5 MHz part: the 1.1 RTL and
# constraints, synthesized as for 1.1, through a layout of its own with one
# inferred clock gate per enable
LOWPOWER_DIR := build/lowpower
LOWPOWER_LAYOUT := $(LOWPOWER_DIR)/layout
LOWPOWER_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(LOWPOWER_LAYOUT) NETLIST=$(ECO_DIR)/synth/vpg_chip.v \
	FLOW_SETTINGS=lowpower/settings.tcl FLOW_SETTINGS_INPUTS="grade125/wire_rc.tcl flow/signoff_rc.tcl" \
	ROUTE_REPAIR_PASSES="slow fast slow"

.PHONY: lowpower-layout

lowpower-layout: eco-synth
	$(LOWPOWER_MAKE) layout

lowpower-%: eco-synth
	$(LOWPOWER_MAKE) $*

# Power of 1.1 and 1.3 measured alike: each routed chip extracted with
# sign-off's rules at the typical scale, and the same bench runs (the 1.1
# bench) through the same power scripts, into folders of their own, so that
# the released targets' own checks keep their inputs
COMPARE_DIR := $(LOWPOWER_DIR)/compare
COMPARE_RUNS := idle one_port workload mbist
COMPARE_FIGURES = $(foreach run,$(COMPARE_RUNS),power_$(run).json split_$(run).json)
COMPARE_BASE := $(COMPARE_DIR)/1.1
COMPARE_NEW := $(COMPARE_DIR)/1.3
EXTRACT_INPUTS := flow/extract_typical.tcl flow/signoff_rc.tcl lowpower/settings.tcl grade125/wire_rc.tcl $(FLOW_COMMON)

.PHONY: lowpower-compare

$(COMPARE_BASE)/typ.spef: $(ECO_LAYOUT)/6_final.odb $(EXTRACT_INPUTS)
$(COMPARE_NEW)/typ.spef: $(LOWPOWER_LAYOUT)/6_final.odb $(EXTRACT_INPUTS)
$(COMPARE_BASE)/typ.spef $(COMPARE_NEW)/typ.spef:
	@mkdir -p $(@D)
	FLOW_DB=$< FLOW_SDC=$(FLOW_SDC) FLOW_SETTINGS=lowpower/settings.tcl LAYOUT_DIR=$(@D) EXTRACT_SPEF=$@ \
		$(PNR) $(PNR_OPTIONS) flow/extract_typical.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@grep -E '^Extract:' $(@D)/extract.log

lowpower-compare: $(COMPARE_BASE)/typ.spef $(COMPARE_NEW)/typ.spef
	$(ECO_MAKE) POWER_DIR=$(COMPARE_BASE) POWER_SPEF=$(COMPARE_BASE)/typ.spef POWER_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv \
		$(addprefix $(COMPARE_BASE)/,$(COMPARE_FIGURES))
	$(LOWPOWER_MAKE) POWER_DIR=$(COMPARE_NEW) POWER_SPEF=$(COMPARE_NEW)/typ.spef POWER_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv \
		$(addprefix $(COMPARE_NEW)/,$(COMPARE_FIGURES))
	python3 checks/power_compare.py --base $(COMPARE_BASE) --new $(COMPARE_NEW) > $(COMPARE_DIR)/compare.txt; \
		status=$$?; cat $(COMPARE_DIR)/compare.txt; exit $$status

# Endpoint slacks of the 1.3 chip against its own sign-off run
.PHONY: lowpower-correlate
lowpower-correlate:
	$(MAKE) --no-print-directory correlate-slack CORR_DB=$(LOWPOWER_LAYOUT)/6_final.odb CORR_DIR=$(LOWPOWER_DIR)/correlate \
		CORR_SIGNOFF=build/signoff/vpg_chip_lowpower/timing/func FLOW_SETTINGS=lowpower/settings.tcl

# The compare on a bad input: 1.3's full load raised above 85% of 1.1's must fail it
.PHONY: lowpower-compare-bad
lowpower-compare-bad:
	$(MAKE) --no-print-directory check-power-compare-bad COMPARE_BASE=$(COMPARE_BASE) COMPARE_NEW=$(COMPARE_NEW)

# Sign-off of release 1.3: the low-power layout to GDS, the sign-off command
# with its configuration, then the project's own checks on the 1.3 chip with
# the 1.1 bench and cases. Its power checks read the compare's runs and
# typical extraction, so that every 1.3 figure comes from one run set.
LOWPOWER_SIGNOFF_CONFIG := signoff/vpg_chip_lowpower.toml
LOWPOWER_OWN_MAKE = $(LOWPOWER_MAKE) POWER_DIR=$(COMPARE_NEW) POWER_SPEF=$(COMPARE_NEW)/typ.spef \
	SIM_DIR=$(LOWPOWER_DIR)/sim BIST_DIR=$(LOWPOWER_DIR)/bist SCAN_NETLIST=$(LOWPOWER_LAYOUT)/6_final.v \
	SCAN_REPORT=$(LOWPOWER_LAYOUT)/scan_chains.rpt POWER_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv \
	BIST_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv XCHECK_DESIGN="$(ECO_RTL)"
LOWPOWER_CHECKS := lowpower-compare lowpower-compare-bad lowpower-correlate
LOWPOWER_OWN_CHECKS := check-clock check-clock-bad check-floorplan check-wiring check-wiring-bad check-wide-space xcheck scan-sim \
	bist-sim bist-fault checks

.PHONY: signoff-lowpower handoff-lowpower lowpower-picture

signoff-lowpower: lowpower-layout eco-src
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --out build/signoff/vpg_chip_lowpower || true
	@passed=0; failed=0; \
	for step in $(LOWPOWER_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(LOWPOWER_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(LOWPOWER_OWN_MAKE) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/vpg_chip_lowpower/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0

# One of the 1.3 chip's own checks alone: make lowpower-own-check-clock
lowpower-own-%:
	$(LOWPOWER_OWN_MAKE) $*

# Hand-off views of release 1.3, by the 1.0 rule on the 1.3 chip, with the
# power reports and splits of all four bench runs
LOWPOWER_HANDOFF := $(LOWPOWER_DIR)/handoff
LOWPOWER_POWER_VIEWS := $(foreach run,$(COMPARE_RUNS),power_$(run).rpt split_$(run).rpt gates_$(run).txt)

handoff-lowpower: lowpower-layout lowpower-compare
	$(LOWPOWER_OWN_MAKE) handoff HANDOFF_DIR=$(LOWPOWER_HANDOFF)
	cat $(COMPARE_NEW)/power_mbist.rpt $(COMPARE_NEW)/macros_mbist.txt > $(LOWPOWER_HANDOFF)/power_mbist.rpt
	for run in $(COMPARE_RUNS); do cp $(COMPARE_NEW)/split_$$run.rpt $(COMPARE_NEW)/gates_$$run.txt $(LOWPOWER_HANDOFF)/; done
	cp $(COMPARE_DIR)/compare.txt $(LOWPOWER_HANDOFF)/power_compare.txt
	@missing=""; for view in $(LOWPOWER_POWER_VIEWS) power_compare.txt; do \
		[ -s $(LOWPOWER_HANDOFF)/$$view ] || missing="$$missing $$view"; done; \
		if [ -n "$$missing" ]; then echo "Handoff: FAIL, missing or empty:$$missing"; exit 1; fi
	@echo "Handoff: every view and the power reports of $(COMPARE_RUNS) in $(LOWPOWER_HANDOFF)"

# Picture of the routed 1.3 chip for the README
lowpower-picture: eco-synth
	$(LOWPOWER_MAKE) picture PICTURE=doc/layout_1.3.png

# Release 1.4's revision, FAIL_LOW and the new ID by metal and via masks
# alone on the spare-cell base. The eco/ patches and then the revision's own
# in metal/ are applied to a copy of the RTL, bench, model and case
# generator, and only files whose content changed are rewritten.
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard metal/*.patch))
METAL_RTL := $(addprefix $(METAL_SRC)/,$(BASE_RTL))
METAL_SIGNOFF_CONFIG := signoff/vpg_chip_metal.toml

.PHONY: metal-src metal-function

metal-src: $(METAL_SRC)/patched.stamp

$(METAL_SRC)/patched.stamp: $(METAL_PATCHES) $(BASE_RTL) $(wildcard tb/*.sv model/*.py) tests/cases/generate.py FORCE
	@rm -rf $(METAL_DIR)/src.new && mkdir -p $(METAL_DIR)/src.new/tests/cases
	@cp -r rtl tb model $(METAL_DIR)/src.new/
	@cp tests/cases/generate.py $(METAL_DIR)/src.new/tests/cases/
	@for patch in $(METAL_PATCHES); do \
		patch -s -d $(METAL_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(METAL_SRC) && rsync -rc --delete --exclude patched.stamp $(METAL_DIR)/src.new/ $(METAL_SRC)/
	@rm -rf $(METAL_DIR)/src.new
	@cat $(METAL_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Function checks of sign-off on the patched RTL and bench
metal-function: metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out build/signoff_metal_function

# Release 1.4's base: the 1.1 RTL and constraints through the 1.3 layout,
# with spare cell islands, routing room over them and decap fill
SPARE_DIR := build/spare
SPARE_LAYOUT := $(SPARE_DIR)/layout
SPARE_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(SPARE_LAYOUT) NETLIST=$(ECO_DIR)/synth/vpg_chip.v \
	FLOW_SETTINGS=spare/settings.tcl \
	FLOW_SETTINGS_INPUTS="lowpower/settings.tcl grade125/wire_rc.tcl flow/signoff_rc.tcl metal/patch_ports.tcl" \
	ROUTE_REPAIR_PASSES="slow fast slow"
SPARE_SIGNOFF_CONFIG := signoff/vpg_chip_spare.toml

.PHONY: spare-layout

spare-layout: eco-synth
	$(SPARE_MAKE) layout

spare-%: eco-synth
	$(SPARE_MAKE) $*

# The revision's RTL, synthesized with the 1.1 settings: the netlist that
# sign-off proves the revision's layout equal to
.PHONY: metal-synth metal-cones

metal-synth: $(METAL_DIR)/synth/vpg_chip.v

# The same RTL mapped onto the spare islands' kinds alone, for the cones
# that the revision builds from spares (design review M1)
SPARE_KINDS := sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_8

ifndef ECO_SUBMAKE
$(METAL_DIR)/synth/vpg_chip.v: $(METAL_SRC)/patched.stamp
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth SYNTH_DIR=$(METAL_DIR)/synth SYNTH_RTL="$(METAL_RTL)"

$(METAL_DIR)/synth_spare/vpg_chip.v: $(METAL_SRC)/patched.stamp
	SYNTH_ONLY_CELLS="$(SPARE_KINDS)" $(MAKE) --no-print-directory ECO_SUBMAKE=1 synth \
		SYNTH_DIR=$(METAL_DIR)/synth_spare SYNTH_RTL="$(METAL_RTL)"
endif

# Registers whose next state the revision changes and the cones that the
# islands' kinds give them, against the base's final netlist
METAL_LAYOUT := $(METAL_DIR)/layout

metal-cones: $(METAL_LAYOUT)/patch.tcl

$(METAL_LAYOUT)/patch.tcl: flow/eco_cones.py $(SPARE_LAYOUT)/6_final.v $(METAL_DIR)/synth_spare/vpg_chip.v
	@mkdir -p $(METAL_LAYOUT)
	python3 flow/eco_cones.py --old $(SPARE_LAYOUT)/6_final.v --new $(METAL_DIR)/synth_spare/vpg_chip.v \
		--liberty $(ECO_LIBERTY) --prefix metal_ --out $@ --report $(METAL_LAYOUT)/patch.rpt

# The revision's patch logic on the islands' kinds, and its cells as a list
# for the ECO stage
METAL_PATCH_DIR := $(METAL_DIR)/patch

$(METAL_PATCH_DIR)/patch.tcl: metal/patch_logic.sv flow/metal_patch.py tools/synth_patch.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory metal-patch-synth
	python3 flow/metal_patch.py $(METAL_PATCH_DIR)/patch_logic.v --out $@ --report $(METAL_PATCH_DIR)/patch.rpt

# The ECO stage on the base's final database, then the release flow's finish
METAL_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(METAL_LAYOUT) NETLIST=$(ECO_DIR)/synth/vpg_chip.v \
	FLOW_SETTINGS=metal/settings.tcl \
	FLOW_SETTINGS_INPUTS="spare/settings.tcl lowpower/settings.tcl grade125/wire_rc.tcl flow/signoff_rc.tcl"
METAL_INPUTS := $(FLOW_COMMON) flow/metal_eco.tcl flow/metal_ports.tcl flow/eco_route.tcl flow/finish.tcl metal/settings.tcl \
	spare/settings.tcl lowpower/settings.tcl metal/patch_ports.tcl $(FLOW_CONSTRAINTS) \
	$(SPARE_LAYOUT)/6_final.odb $(METAL_PATCH_DIR)/patch.tcl

.PHONY: metal-layout metal-eco

ifndef ECO_SUBMAKE
$(METAL_LAYOUT)/eco.stamp: STAGE_INPUTS = $(METAL_INPUTS)
$(METAL_LAYOUT)/eco.stamp: STAGE_COMMAND = $(call pnr_stage,metal_eco) $(FLOW_SDC)
$(METAL_LAYOUT)/eco.stamp: $(METAL_PATCH_DIR)/patch.tcl $(SPARE_LAYOUT)/6_final.odb

$(METAL_LAYOUT)/6_final.odb: $(METAL_LAYOUT)/eco.stamp
	@mkdir -p $(METAL_LAYOUT)
	FLOW_DB=$(SPARE_LAYOUT)/6_final.odb FLOW_SDC="$(FLOW_SDC)" LAYOUT_DIR=$(METAL_LAYOUT) FLOW_SETTINGS=metal/settings.tcl \
		METAL_PATCH=$(METAL_PATCH_DIR)/patch.tcl METAL_PORTS=metal/patch_ports.tcl \
		$(PNR) $(PNR_OPTIONS) flow/metal_eco.tcl > $(METAL_LAYOUT)/metal_eco.log 2>&1 \
		|| { tail -20 $(METAL_LAYOUT)/metal_eco.log; exit 1; }
	@grep -E '^(FAIL_LOW|Spares in reach|  sg13g2|Metal ECO)' $(METAL_LAYOUT)/metal_eco.log
	FLOW_DB=$(METAL_LAYOUT)/7_eco.odb FLOW_SDC="$(FLOW_SDC)" LAYOUT_DIR=$(METAL_LAYOUT) FLOW_SETTINGS=metal/settings.tcl \
		$(PNR) $(PNR_OPTIONS) flow/finish.tcl > $(METAL_LAYOUT)/finish.log 2>&1 || { tail -20 $(METAL_LAYOUT)/finish.log; exit 1; }
	@# the outline, floorplan and chains are the base's
	cp $(SPARE_LAYOUT)/1_floorplan.def $(SPARE_LAYOUT)/floorplan.log $(SPARE_LAYOUT)/scan_chains.rpt $(METAL_LAYOUT)/

$(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.v: $(METAL_LAYOUT)/6_final.odb
	@test -f $@
endif

metal-eco: $(METAL_LAYOUT)/6_final.odb

metal-layout: metal-eco
	$(METAL_MAKE) ECO_SUBMAKE=1 gds timing check-clock

# Sign-off of release 1.4's base: its layout to GDS, the sign-off command
# with its configuration, then the project's own checks on the base with the
# 1.1 bench and cases. Power is measured as for 1.3, in one run set with it.
SPARE_COMPARE := $(SPARE_DIR)/compare
SPARE_OWN_MAKE = $(SPARE_MAKE) POWER_DIR=$(SPARE_COMPARE) POWER_SPEF=$(SPARE_COMPARE)/typ.spef \
	SIM_DIR=$(SPARE_DIR)/sim BIST_DIR=$(SPARE_DIR)/bist SCAN_NETLIST=$(SPARE_LAYOUT)/6_final.v \
	SCAN_REPORT=$(SPARE_LAYOUT)/scan_chains.rpt POWER_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv \
	BIST_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv XCHECK_DESIGN="$(ECO_RTL)"
SPARE_CHECKS := spare-compare spare-correlate
SPARE_OWN_CHECKS := check-clock check-clock-bad check-floorplan check-wiring check-wiring-bad check-wide-space xcheck scan-sim \
	bist-sim bist-fault checks

.PHONY: signoff-spare handoff-spare spare-compare spare-correlate spare-picture

# The base's standard-cell power against 1.3's, both extracted with sign-off's
# rules at the typical scale and run on the same 1.1 bench runs; the 1.3
# chip is laid out first where a clean build lacks it
$(SPARE_COMPARE)/typ.spef: $(SPARE_LAYOUT)/6_final.odb $(EXTRACT_INPUTS)
	@mkdir -p $(@D)
	FLOW_DB=$< FLOW_SDC=$(FLOW_SDC) FLOW_SETTINGS=lowpower/settings.tcl LAYOUT_DIR=$(@D) EXTRACT_SPEF=$@ \
		$(PNR) $(PNR_OPTIONS) flow/extract_typical.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@grep -E '^Extract:' $(@D)/extract.log

spare-compare: lowpower-final
	$(MAKE) --no-print-directory $(COMPARE_NEW)/typ.spef $(SPARE_COMPARE)/typ.spef
	$(LOWPOWER_MAKE) POWER_DIR=$(COMPARE_NEW) POWER_SPEF=$(COMPARE_NEW)/typ.spef POWER_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv \
		$(addprefix $(COMPARE_NEW)/,$(COMPARE_FIGURES))
	$(SPARE_MAKE) POWER_DIR=$(SPARE_COMPARE) POWER_SPEF=$(SPARE_COMPARE)/typ.spef POWER_TB=$(ECO_SRC)/tb/vpg_chip_tb.sv \
		$(addprefix $(SPARE_COMPARE)/,$(COMPARE_FIGURES))
	python3 checks/power_compare.py --base $(COMPARE_NEW) --new $(SPARE_COMPARE) --base-label 1.3 --new-label 1.4 \
		--full-load-max 1.03 --shares-only > $(SPARE_DIR)/compare.txt; \
		status=$$?; cat $(SPARE_DIR)/compare.txt; exit $$status

spare-correlate:
	$(MAKE) --no-print-directory correlate-slack CORR_DB=$(SPARE_LAYOUT)/6_final.odb CORR_DIR=$(SPARE_DIR)/correlate \
		CORR_SIGNOFF=build/signoff/vpg_chip_spare/timing/func FLOW_SETTINGS=spare/settings.tcl

signoff-spare: spare-layout eco-src
	signoff run $(SPARE_SIGNOFF_CONFIG) --out build/signoff/vpg_chip_spare || true
	@passed=0; failed=0; \
	for step in $(SPARE_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(SPARE_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(SPARE_OWN_MAKE) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/vpg_chip_spare/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0

# One of the base's own checks alone: make spare-own-check-clock
spare-own-%:
	$(SPARE_OWN_MAKE) $*

# Hand-off views of the base, by the 1.0 rule, with its power reports
handoff-spare: spare-layout spare-compare
	$(SPARE_OWN_MAKE) handoff HANDOFF_DIR=$(SPARE_DIR)/handoff

# Picture of the base with its spare islands marked on TopMetal1
spare-picture: eco-synth
	$(SPARE_MAKE) picture PICTURE=doc/layout_1.4.png PICTURE_MARK='^(spare_[a-z0-9]+(_[0-9]+)?)_'

# The base's nets that the patch reads as decodes carry them, proved over
# every combination of the bridge's address and state registers
.PHONY: check-metal-nets check-metal-nets-bad

check-metal-nets: $(SPARE_LAYOUT)/6_final.v
	python3 flow/find_nets.py --netlist $< --liberty $(ECO_LIBERTY) --check metal/patch_ports.tcl

# The same on a port list that names the inverted idle net: it must fail
check-metal-nets-bad: $(SPARE_LAYOUT)/6_final.v
	@mkdir -p $(METAL_DIR)
	sed 's/{net _03837_}/{net _03836_}/' metal/patch_ports.tcl > $(METAL_DIR)/patch_ports_bad.tcl
	@! cmp -s metal/patch_ports.tcl $(METAL_DIR)/patch_ports_bad.tcl || { echo "the bad copy equals the port list"; exit 1; }
	@if python3 flow/find_nets.py --netlist $< --liberty $(ECO_LIBERTY) --check $(METAL_DIR)/patch_ports_bad.tcl \
		> $(METAL_DIR)/nets_bad.log; then cat $(METAL_DIR)/nets_bad.log; \
		echo "Nets: the wrong net went unseen, which it must not"; exit 1; fi
	@grep -x "Nets: FAIL idle names _03836_, which is not proved to carry it" $(METAL_DIR)/nets_bad.log

# Release 1.4's base as signed off: its rebuilt final DEF and GDS against the
# digests that the release layouts record holds for it (design review M4)
BASE_LAYOUTS := 1.4-base/6_final.def=$(SPARE_LAYOUT)/6_final.def 1.4-base/vpg_chip.gds=$(SPARE_LAYOUT)/vpg_chip.gds

.PHONY: check-spare-layout

check-spare-layout: spare-gds
	python3 flow/layout_digest.py $(BASE_LAYOUTS) > $(SPARE_DIR)/layout.sha256
	@grep ' 1.4-base/' runs/release_layouts.sha256 > $(SPARE_DIR)/layout_recorded.sha256 \
		|| { echo "Base layout: FAIL, runs/release_layouts.sha256 holds no 1.4-base digests"; exit 1; }
	@diff $(SPARE_DIR)/layout_recorded.sha256 $(SPARE_DIR)/layout.sha256 \
		&& echo "Base layout: the rebuilt base equals its recorded digests" \
		|| { echo "Base layout: FAIL, the rebuilt base differs from runs/release_layouts.sha256"; exit 1; }

# Sign-off of release 1.4's revision: the base rebuilt and compared with its
# digests first, then the ECO on it to GDS, the sign-off command with the
# revision's configuration, and the project's own checks on the revision
# with its bench copy and cases
METAL_OWN_MAKE = $(METAL_MAKE) ECO_SUBMAKE=1 POWER_DIR=$(METAL_DIR)/power SIM_DIR=$(METAL_DIR)/sim BIST_DIR=$(METAL_DIR)/bist \
	SCAN_NETLIST=$(METAL_LAYOUT)/6_final.v SCAN_REPORT=$(METAL_LAYOUT)/scan_chains.rpt \
	POWER_TB=$(METAL_SRC)/tb/vpg_chip_tb.sv BIST_TB=$(METAL_SRC)/tb/vpg_chip_tb.sv \
	BIST_FAULT_TB=$(METAL_SRC)/tb/mbist_fault_tb.sv XCHECK_TB=$(METAL_SRC)/tb/xcheck_tb.sv XCHECK_DESIGN="$(METAL_RTL)"
METAL_CHECKS := check-spare-layout-bad check-mask-changes check-mask-changes-bad check-metal-nets check-metal-nets-bad \
	metal-correlate
METAL_OWN_CHECKS := check-clock check-clock-bad check-wiring check-wiring-bad check-wide-space xcheck scan-sim bist-sim bist-fault checks

.PHONY: signoff-metal handoff-metal metal-correlate

metal-correlate:
	$(MAKE) --no-print-directory correlate-slack CORR_DB=$(METAL_LAYOUT)/6_final.odb CORR_DIR=$(METAL_DIR)/correlate \
		CORR_SIGNOFF=build/signoff/vpg_chip_metal/timing/func FLOW_SETTINGS=metal/settings.tcl

signoff-metal: check-spare-layout metal-src metal-synth
	$(MAKE) --no-print-directory metal-layout
	signoff run $(METAL_SIGNOFF_CONFIG) --out build/signoff/vpg_chip_metal || true
	@passed=0; failed=0; \
	for step in $(METAL_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(METAL_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(METAL_OWN_MAKE) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/vpg_chip_metal/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0

# One of the revision's own checks alone: make metal-own-check-clock
metal-own-%: metal-src
	$(METAL_OWN_MAKE) $*

# Hand-off views of the revision, by the 1.0 rule, with the mask change list
handoff-metal: metal-layout
	$(METAL_OWN_MAKE) handoff HANDOFF_DIR=$(METAL_DIR)/handoff
	$(MAKE) --no-print-directory check-mask-changes
	cp build/mask/mask_changes.log $(METAL_DIR)/handoff/mask_changes.txt

# The same compare on the base's DEF with one component moved by a site: it must fail
.PHONY: check-spare-layout-bad
check-spare-layout-bad: $(SPARE_LAYOUT)/6_final.def
	python3 tests/cases/move_component.py $< $(SPARE_DIR)/moved.def
	python3 flow/layout_digest.py 1.4-base/6_final.def=$(SPARE_DIR)/moved.def > $(SPARE_DIR)/moved.sha256
	@if grep -qxF "$$(grep ' 1.4-base/6_final.def$$' runs/release_layouts.sha256)" $(SPARE_DIR)/moved.sha256; then \
		echo "Base layout: the moved component went unseen, which it must not"; exit 1; fi
	@echo "Base layout: the moved component changes the base's DEF digest, as it must"

# Release 1.5: the sequencer and sync mends in r15/ on the 1.4 revision's
# sources (the 117.5 MHz part) and on the grade's (the 125 MHz part), each
# laid out anew. Only files whose content changed are rewritten.
R15_DIR := build/r15
R15_SRC := $(R15_DIR)/src
R15_PATCHES := $(METAL_PATCHES) $(sort $(wildcard r15/*.patch))
R15_RTL := $(addprefix $(R15_SRC)/,$(BASE_RTL))
R15G_DIR := build/r15_125
R15G_SRC := $(R15G_DIR)/src
R15G_PATCHES := $(GRADE_PATCHES) r15/rtl.patch r15/rtl2.patch r15/rtl3.patch $(sort $(wildcard r15/125/*.patch))
R15G_RTL := $(addprefix $(R15G_SRC)/,$(BASE_RTL))

.PHONY: r15-src r15g-src

r15-src: $(R15_SRC)/patched.stamp

r15g-src: $(R15G_SRC)/patched.stamp

$(R15_SRC)/patched.stamp: $(R15_PATCHES) $(BASE_RTL) $(wildcard tb/*.sv model/*.py) tests/cases/generate.py FORCE
	@rm -rf $(R15_DIR)/src.new && mkdir -p $(R15_DIR)/src.new/tests/cases
	@cp -r rtl tb model $(R15_DIR)/src.new/
	@cp tests/cases/generate.py $(R15_DIR)/src.new/tests/cases/
	@for patch in $(R15_PATCHES); do \
		patch -s -d $(R15_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(R15_SRC) && rsync -rc --delete --exclude patched.stamp $(R15_DIR)/src.new/ $(R15_SRC)/
	@rm -rf $(R15_DIR)/src.new
	@cat $(R15_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15G_SRC)/patched.stamp: $(R15G_PATCHES) $(BASE_RTL) $(wildcard tb/*.sv model/*.py) tests/cases/generate.py FORCE
	@rm -rf $(R15G_DIR)/src.new && mkdir -p $(R15G_DIR)/src.new/tests/cases
	@cp -r rtl tb model $(R15G_DIR)/src.new/
	@cp tests/cases/generate.py $(R15G_DIR)/src.new/tests/cases/
	@for patch in $(R15G_PATCHES); do \
		patch -s -d $(R15G_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(R15G_SRC) && rsync -rc --delete --exclude patched.stamp $(R15G_DIR)/src.new/ $(R15G_SRC)/
	@rm -rf $(R15G_DIR)/src.new
	@cat $(R15G_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off's function checks on both parts' patched RTL and bench; the
# grade shares the mended logic, so its mutants are left to its sign-off
.PHONY: r15-function r15g-function

r15-function: r15-src
	signoff run $(R15_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_r15_function

r15g-function: r15g-src
	signoff run $(R15G_SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff_r15g_function

# Both parts' RTL, each synthesized against its part's constraints
.PHONY: r15-synth r15g-synth

r15-synth: $(R15_DIR)/synth/vpg_chip.v

r15g-synth: $(R15G_DIR)/synth/vpg_chip.v

ifndef ECO_SUBMAKE
$(R15_DIR)/synth/vpg_chip.v: $(R15_SRC)/patched.stamp
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth SYNTH_DIR=$(R15_DIR)/synth SYNTH_RTL="$(R15_RTL)"

$(R15G_DIR)/synth/vpg_chip.v: $(R15G_SRC)/patched.stamp $(GRADE_SDC)
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth SYNTH_DIR=$(R15G_DIR)/synth SYNTH_RTL="$(R15G_RTL)" SYNTH_SDC=$(GRADE_SDC)
endif

# The 117.5 MHz part through the 1.4 base's flow and settings, spare islands,
# decap fill and clock skew trim included; the 125 MHz part through the
# grade's
R15_LAYOUT := $(R15_DIR)/layout
R15_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(R15_LAYOUT) NETLIST=$(R15_DIR)/synth/vpg_chip.v \
	FLOW_SETTINGS=r15/settings.tcl SHIFT_SDC=constraints/vpg_chip_r15.shift.sdc \
	FLOW_SETTINGS_INPUTS="spare/settings.tcl lowpower/settings.tcl grade125/wire_rc.tcl flow/signoff_rc.tcl" \
	ROUTE_REPAIR_PASSES="slow fast slow" GDS_FILL_GAP=0.5 GDS_FILL_BARS=1
R15G_LAYOUT := $(R15G_DIR)/layout
R15G_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(R15G_LAYOUT) NETLIST=$(R15G_DIR)/synth/vpg_chip.v \
	FLOW_SDC=$(GRADE_SDC) SHIFT_SDC=constraints/vpg_chip_r15.shift.sdc FLOW_SETTINGS=r15/125/settings.tcl \
	FLOW_SETTINGS_INPUTS="grade125/settings.tcl grade125/wire_rc.tcl flow/signoff_rc.tcl" \
	CLOCK_SDC_PREFIX=constraints/vpg_chip_125 ROUTE_REPAIR_PASSES="slow fast slow" GDS_FILL_GAP=0.5 GDS_FILL_BARS=1

.PHONY: r15-layout r15g-layout

r15-layout: r15-synth
	$(R15_MAKE) layout

r15g-layout: r15g-synth
	$(R15G_MAKE) layout

r15-%: r15-synth
	$(R15_MAKE) $*

r15g-%: r15g-synth
	$(R15G_MAKE) $*

# Sign-off of release 1.5: each part's layout to GDS, the sign-off command
# with the part's configuration, then the project's own checks on the part
# with its bench copy, cases and period
R15_SIGNOFF_CONFIG := signoff/vpg_chip_r15.toml
R15G_SIGNOFF_CONFIG := signoff/vpg_chip_r15_125.toml
R15_OWN_MAKE = $(R15_MAKE) POWER_DIR=$(R15_DIR)/power SIM_DIR=$(R15_DIR)/sim BIST_DIR=$(R15_DIR)/bist \
	SCAN_NETLIST=$(R15_LAYOUT)/6_final.v SCAN_REPORT=$(R15_LAYOUT)/scan_chains.rpt \
	POWER_TB=$(R15_SRC)/tb/vpg_chip_tb.sv BIST_TB=$(R15_SRC)/tb/vpg_chip_tb.sv \
	BIST_FAULT_TB=$(R15_SRC)/tb/mbist_fault_tb.sv XCHECK_TB=$(R15_SRC)/tb/xcheck_tb.sv XCHECK_DESIGN="$(R15_RTL)" \
	HANDOFF_GRADE_SDC=constraints/vpg_chip_r15.shift.sdc
R15G_OWN_MAKE = $(R15G_MAKE) POWER_DIR=$(R15G_DIR)/power SIM_DIR=$(R15G_DIR)/sim BIST_DIR=$(R15G_DIR)/bist \
	SCAN_NETLIST=$(R15G_LAYOUT)/6_final.v SCAN_REPORT=$(R15G_LAYOUT)/scan_chains.rpt \
	POWER_TB=$(R15G_SRC)/tb/vpg_chip_tb.sv POWER_CASE_SUFFIX=_125 POWER_PERIOD_ARGS=+period_ns=8.0 \
	POWER_SDC_PREFIX=constraints/vpg_chip_125 BIST_TB=$(R15G_SRC)/tb/vpg_chip_tb.sv BIST_CASE=mbist_125 BIST_CLK_NS=8.0 \
	XCHECK_DESIGN="$(R15G_RTL)" HANDOFF_GRADE_SDC="$(wildcard constraints/vpg_chip_125.*.sdc) constraints/vpg_chip_r15.shift.sdc"
R15_OWN_CHECKS := check-clock check-clock-bad check-floorplan check-wiring check-wiring-bad check-wide-space xcheck scan-sim \
	bist-sim bist-fault checks
R15G_OWN_CHECKS := $(R15_OWN_CHECKS)
R15_BENCH_CHECKS := check-r15-cases check-r15-cases-bad r15-bench-unmended r15-bench-rows-before r15-bench-mended \
	r15-bench-search-before r15-bench-thresholds-before r15-bench-rows-eight-before
R15_CHECKS := r15-correlate $(R15_BENCH_CHECKS)
R15G_CHECKS := check-125-workload check-125-workload-bad r15g-correlate $(R15_BENCH_CHECKS)

.PHONY: signoff-r15 signoff-r15-125 handoff-r15 handoff-r15-125 r15-correlate r15g-correlate

r15-correlate:
	$(MAKE) --no-print-directory correlate-slack CORR_DB=$(R15_LAYOUT)/6_final.odb CORR_DIR=$(R15_DIR)/correlate \
		CORR_SIGNOFF=build/signoff/vpg_chip_r15/timing/func FLOW_SETTINGS=r15/settings.tcl

r15g-correlate:
	$(MAKE) --no-print-directory correlate-slack CORR_DB=$(R15G_LAYOUT)/6_final.odb CORR_SDC=$(GRADE_SDC) \
		CORR_DIR=$(R15G_DIR)/correlate CORR_SIGNOFF=build/signoff/vpg_chip_r15_125/timing/func \
		FLOW_SETTINGS=r15/125/settings.tcl

signoff-r15: r15-layout r15-src
	signoff run $(R15_SIGNOFF_CONFIG) --out build/signoff/vpg_chip_r15 || true
	@passed=0; failed=0; \
	for step in $(R15_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(R15_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(R15_OWN_MAKE) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/vpg_chip_r15/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0

signoff-r15-125: r15g-layout r15g-src
	signoff run $(R15G_SIGNOFF_CONFIG) --out build/signoff/vpg_chip_r15_125 || true
	@passed=0; failed=0; \
	for step in $(R15G_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	for step in $(R15G_OWN_CHECKS); do \
		echo "== $$step"; \
		if $(R15G_OWN_MAKE) $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/vpg_chip_r15_125/report.json"))["verdict"] != "PASS")' \
		&& test $$failed -eq 0

# One of a part's own checks alone: make r15-own-check-clock, r15g-own-checks
r15-own-%: r15-src
	$(R15_OWN_MAKE) $*

r15g-own-%: r15g-src
	$(R15G_OWN_MAKE) $*

# Hand-off views of both parts, by the 1.0 rule
handoff-r15: r15-layout
	$(R15_OWN_MAKE) handoff HANDOFF_DIR=$(R15_DIR)/handoff

handoff-r15-125: r15g-layout
	$(R15G_OWN_MAKE) handoff HANDOFF_DIR=$(R15G_DIR)/handoff

# Picture of the 117.5 MHz part with its spare islands marked on TopMetal1
.PHONY: r15-picture

r15-picture: r15-synth
	$(R15_MAKE) picture PICTURE=doc/layout_1.8.png PICTURE_MARK='^(spare_[a-z0-9]+(_[0-9]+)?)_'
