# Place and route with laypnr: one session for each stage, database and DEF out

PNR := laypnr
FLOW_HOOKS := tools/pnr_hooks.tcl
export FLOW_HOOKS
PNR_OPTIONS := -threads $(FLOW_THREADS) -no_splash -exit
pnr_stage = $(PNR) $(PNR_OPTIONS) flow/$(1).tcl
pnr_run = $(call pnr_stage,$(1)) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	FLOW_NETLIST=$(NETLIST) FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,floorplan)
	@grep -E '^(Floorplan|Scan):' $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb
	@test -f $@

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/place.stamp
	FLOW_DB=$(LAYOUT_DIR)/1_floorplan.odb FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,place)
	@grep -E '^(Place|Scan):' $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v: $(LAYOUT_DIR)/2_place.odb
	@test -f $@

# Placement gate: unconstrained endpoints, illegal macros, open supply pins
check-place: $(LAYOUT_DIR)/2_place.odb
	FLOW_DB=$< FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,place_checks)
	@sed -n '1,6p' $(LAYOUT_DIR)/place_checks.rpt

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/cts.stamp
	FLOW_DB=$(LAYOUT_DIR)/2_place.odb FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,cts)
	@grep -E '^(Clock|Hold|Setup|Limits):' $(LAYOUT_DIR)/cts.log

$(LAYOUT_DIR)/4_global_route.odb: $(LAYOUT_DIR)/global_route.stamp
	FLOW_DB=$(LAYOUT_DIR)/3_cts.odb FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,global_route)
	@grep -E '^(Route|Hold|Setup|Limits):' $(LAYOUT_DIR)/global_route.log
	FLOW_DB=$@ FLOW_SDC="$(SHIFT_SDC)" $(call pnr_run,shift_hold)
	@grep -E '^(Shift|Hold|Setup):' $(LAYOUT_DIR)/shift_hold.log

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/route.stamp
	FLOW_DB=$(LAYOUT_DIR)/4_global_route.odb FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,route)
	@grep -E '^(Route):' $(LAYOUT_DIR)/route.log

# Route repair runs once at the slow corner, or a pass at each corner of
# ROUTE_REPAIR_PASSES in turn, fill in the last
$(LAYOUT_DIR)/5_repair.odb: $(LAYOUT_DIR)/repair.stamp
ifeq ($(ROUTE_REPAIR_PASSES),)
	FLOW_DB=$(LAYOUT_DIR)/5_route.odb FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,route_repair)
	@grep -E '^(Hold|Setup|Limits):' $(LAYOUT_DIR)/route_repair.log
else
	@input=$(LAYOUT_DIR)/5_route.odb; pass=0; \
	for corner in $(ROUTE_REPAIR_PASSES); do \
	  pass=$$((pass + 1)); output=$(LAYOUT_DIR)/5_repair_$$pass.odb; fill=0; \
	  if [ $$pass -eq $(words $(ROUTE_REPAIR_PASSES)) ]; then output=$@; fill=1; fi; \
	  echo "route repair pass $$pass at $$corner"; \
	  FLOW_DB=$$input FLOW_SDC="$(FLOW_SDC)" FLOW_CORNER=$$corner REPAIR_DB=$$output REPAIR_FILL=$$fill \
	    $(PNR) $(PNR_OPTIONS) flow/route_repair.tcl > $(LAYOUT_DIR)/route_repair_$$pass.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/route_repair_$$pass.log; exit 1; }; \
	  grep -E '^(Hold|Setup|Limits):' $(LAYOUT_DIR)/route_repair_$$pass.log; \
	  input=$$output; \
	done
endif

# The release 1.1 ECO makes its final database itself, and its sub-makes
# take it as given
ifdef ECO_SUBMAKE
$(LAYOUT_DIR)/6_final.odb:
	@test -f $@
else
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/finish.stamp
	FLOW_DB=$(LAYOUT_DIR)/5_repair.odb FLOW_SDC="$(FLOW_SDC)" $(call pnr_run,finish)
	@grep -E '^Design area' $(LAYOUT_DIR)/finish.log
endif

# Setup and hold of the routed chip, one corner to a session
$(LAYOUT_DIR)/timing_%.rpt: $(LAYOUT_DIR)/6_final.odb flow/timing_report.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	FLOW_DB=$< FLOW_SDC="$(FLOW_SDC)" FLOW_CORNER=$* $(PNR) $(PNR_OPTIONS) flow/timing_report.tcl \
		> $(LAYOUT_DIR)/timing_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/timing_$*.log; exit 1; }
	@grep -E '^(Hold|Setup|Limits):' $@

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb
	@test -f $@

# Insertion delay and skew from the clock pads on the routed chip, in every
# mode at the slow and the fast corner: six sessions side by side, one corner
# and one mode each, two threads a session
CLOCK_DB ?= $(LAYOUT_DIR)/6_final.odb
CLOCK_DIR ?= $(LAYOUT_DIR)
CLOCK_MODES := func mbist shift
CLOCK_CORNERS := slow fast
CLOCK_SDC_PREFIX ?= constraints/vpg_chip

check-clock: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@failed=""; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  ( FLOW_DB=$< FLOW_SDC=$(CLOCK_SDC_PREFIX).$$mode.sdc FLOW_CORNER=$$corner FLOW_THREADS=2 CLOCK_MODE=$$mode \
	    CLOCK_REPORT=$(CLOCK_DIR)/clock_$${mode}_$$corner.rpt \
	    $(PNR) -threads 2 -no_splash -exit flow/clock_report.tcl > $(CLOCK_DIR)/clock_$${mode}_$$corner.log 2>&1; \
	    echo $$? > $(CLOCK_DIR)/clock_$${mode}_$$corner.rc ) & \
	done; done; wait; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  rpt=$(CLOCK_DIR)/clock_$${mode}_$$corner.rpt; \
	  if [ "$$(cat $(CLOCK_DIR)/clock_$${mode}_$$corner.rc)" != 0 ] || ! tail -1 $$rpt 2>/dev/null | grep -qx PASS; then failed="$$failed $$mode/$$corner"; fi; \
	  sed -n '1p;4,/^limits/p' $$rpt 2>/dev/null; grep -E '^(PASS|FAIL)' $$rpt 2>/dev/null || tail -3 $(CLOCK_DIR)/clock_$${mode}_$$corner.log; echo; \
	done; done; \
	if [ -n "$$failed" ]; then echo "Clock check: FAIL in$$failed"; exit 1; fi; \
	echo "Clock check: PASS in every mode and corner"

# The clock check on a bad input: one register behind six delay cells must
# fail it (tests/cases/clock_unbalanced.tcl writes that database)
check-clock-bad: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(LAYOUT_DIR)/clock_bad
	FLOW_DB=$< FLOW_SDC=$(CLOCK_SDC_PREFIX).func.sdc FLOW_CORNER=slow BAD_DB=$(LAYOUT_DIR)/clock_bad/6_final.odb \
	  $(PNR) $(PNR_OPTIONS) tests/cases/clock_unbalanced.tcl > $(LAYOUT_DIR)/clock_bad/unbalanced.log 2>&1
	@if $(MAKE) --no-print-directory check-clock CLOCK_DB=$(LAYOUT_DIR)/clock_bad/6_final.odb CLOCK_DIR=$(LAYOUT_DIR)/clock_bad \
	    CLOCK_MODES=func CLOCK_CORNERS=slow > $(LAYOUT_DIR)/clock_bad/check.log 2>&1; then \
	  echo "Clock check on the unbalanced tree: passed, which it must not"; exit 1; fi
	@grep -E '^FAIL' $(LAYOUT_DIR)/clock_bad/clock_func_slow.rpt
	@grep -q 'clk rise skew' $(LAYOUT_DIR)/clock_bad/clock_func_slow.rpt
	@echo "Clock check on the unbalanced tree: FAIL, as it must"

