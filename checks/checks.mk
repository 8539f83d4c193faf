# Power, IR drop, clock gating, memory enables and utilization of the routed chip
#   make check-power            idle, one-port and full-load power, hand-off reports in build/handoff/
#   make check-ir               static drop at full load against parallel BIST
#   make check-ir-margin        static drop at 1.25 times the heavier of the two, within 2% on each rail
#   make check-ir-margin-bad    the same check on a bad voltage file, which must fail
#   make check-clock-gating     flops behind clock gates in the final netlist
#   make check-memory-enables   SRAM cycles enabled without an access, at full load and in BIST
#   make check-utilization      utilization of the floorplan
#   make checks                 all of them
# They read what the layout flow last wrote and never rebuild it.

POWER_DIR ?= build/power
HANDOFF_DIR ?= build/handoff
POWER_NETLIST ?= $(LAYOUT_DIR)/6_final.v
POWER_DEF ?= $(LAYOUT_DIR)/6_final.def
# The kit's extraction rules hold one corner, so the slow corner's SPEF serves at typical too
POWER_SPEF ?= $(LAYOUT_DIR)/6_final_slow.spef
POWER_SCOPE := vpg_chip_tb/dut
SRAM_LIBERTY = $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
CHECK_CONSTRAINTS := $(wildcard constraints/*.sdc)

# Each run's window and constraints
POWER_RUNS := idle one_port workload mbist
POWER_WINDOW_idle := idle_start_ns idle_end_ns
POWER_WINDOW_one_port := one_port_start_ns one_port_end_ns
POWER_WINDOW_workload := workload_start_ns workload_end_ns
POWER_WINDOW_mbist := bist_start_ns bist_end_ns
POWER_SDC_PREFIX ?= constraints/vpg_chip
POWER_SDC_idle := $(POWER_SDC_PREFIX).func.sdc
POWER_SDC_one_port := $(POWER_SDC_PREFIX).func.sdc
POWER_SDC_workload := $(POWER_SDC_PREFIX).func.sdc
POWER_SDC_mbist := $(POWER_SDC_PREFIX).mbist.sdc

.PHONY: checks check-power check-ir check-ir-margin check-ir-margin-bad check-clock-gating check-memory-enables \
	check-utilization check-inputs
.SECONDARY: $(foreach run,$(POWER_RUNS),$(addprefix $(POWER_DIR)/$(run),.run.log .vcd .nets.saif .pins.saif) \
	$(POWER_DIR)/power_$(run).json $(POWER_DIR)/macros_$(run).json)

checks: check-power check-ir check-ir-margin check-ir-margin-bad check-clock-gating check-memory-enables check-utilization

# Layout results as they stand, by content
$(POWER_DIR)/layout.stamp: check-inputs
	@mkdir -p $(@D)
	@for file in $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DEF); do \
		[ -f $$file ] || { echo "$$file is missing: run the layout flow first"; exit 1; }; done
	@sha256sum $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DEF) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Net activity on the cell pins
$(POWER_DIR)/%.pins.saif: $(POWER_DIR)/%.nets.saif checks/pin_activity.py
	python3 checks/pin_activity.py --netlist $(POWER_NETLIST) --top $(DESIGN) --activity $< --scope $(POWER_SCOPE) --out $@

# Power of one run at the typical corner, with the SRAMs' counted power in its split
$(POWER_DIR)/power_%.json: $(POWER_DIR)/%.pins.saif $(POWER_DIR)/macros_%.json checks/power.tcl checks/parasitics.tcl \
		$(CHECK_CONSTRAINTS)
	POWER_RUN=$* POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC="$(POWER_SDC_$*)" \
		POWER_ACTIVITY=$< POWER_MACROS=$(POWER_DIR)/macros_$*.json POWER_WINDOW="$(POWER_WINDOW_$*)" \
		POWER_JSON=$@ POWER_REPORT=$(POWER_DIR)/power_$*.rpt \
		sta -no_splash -exit -threads 4 checks/power.tcl > $(POWER_DIR)/power_$*.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/power_$*.log; exit 1; }
	@grep -E '^Power:' $(POWER_DIR)/power_$*.log

# SRAM cycles and access power of one run, counted edge by edge
$(POWER_DIR)/macros_%.json: $(POWER_DIR)/%.vcd $(POWER_DIR)/%.run.log checks/memory_enables.py
	python3 checks/memory_enables.py --vcd $< --log $(POWER_DIR)/$*.run.log --figures $(POWER_WINDOW_$*) \
		--scope $(POWER_SCOPE) --netlist $(POWER_NETLIST) --top $(DESIGN) --liberty $(SRAM_LIBERTY) \
		--json $@ --table $(POWER_DIR)/macros_$*.txt > $(POWER_DIR)/macros_$*.log 2>&1 \
		|| { tail -5 $(POWER_DIR)/macros_$*.log; exit 1; }
	@tail -1 $(POWER_DIR)/macros_$*.log

$(HANDOFF_DIR)/power_%.rpt: $(POWER_DIR)/power_%.json $(POWER_DIR)/macros_%.json
	@mkdir -p $(@D)
	cat $(POWER_DIR)/power_$*.rpt $(POWER_DIR)/macros_$*.txt > $@

POWER_VIEWS := $(foreach run,idle one_port workload,$(HANDOFF_DIR)/power_$(run).rpt)

check-power: $(POWER_VIEWS) checks/power_ratio.py
	python3 checks/power_ratio.py \
		--idle $(POWER_DIR)/power_idle.json $(POWER_DIR)/macros_idle.json \
		--one-port $(POWER_DIR)/power_one_port.json $(POWER_DIR)/macros_one_port.json \
		--full-load $(POWER_DIR)/power_workload.json $(POWER_DIR)/macros_workload.json

# Static drop on VDD and VSS from the core supply pads at one run's load
$(POWER_DIR)/ir_%/VSS.voltage.csv: $(POWER_DIR)/%.pins.saif $(POWER_DIR)/macros_%.json checks/ir_drop.tcl \
		$(CHECK_CONSTRAINTS)
	IR_RUN=$* IR_DEF=$(POWER_DEF) IR_SPEF=$(POWER_SPEF) IR_SDC="$(POWER_SDC_$*)" IR_ACTIVITY=$< \
		IR_MACROS=$(POWER_DIR)/macros_$*.json IR_DIR=$(POWER_DIR)/ir_$* \
		openroad -no_splash -exit -threads 4 checks/ir_drop.tcl > $(POWER_DIR)/ir_$*.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/ir_$*.log; exit 1; }
	@grep -E '^IR:' $(POWER_DIR)/ir_$*.log

check-ir: $(POWER_DIR)/ir_workload/VSS.voltage.csv $(POWER_DIR)/ir_mbist/VSS.voltage.csv checks/ir_compare.py
	python3 checks/ir_compare.py --full-load $(POWER_DIR)/ir_workload --bist $(POWER_DIR)/ir_mbist

# Drop margin: every cell of the heavier run at IR_LOAD_SCALE times its power, each rail within IR_MARGIN_PCT
IR_LOAD_SCALE := 1.25
IR_MARGIN_PCT := 2.0
IR_MARGIN_RUNS := workload mbist

$(POWER_DIR)/margin.stamp: check-inputs
	@mkdir -p $(@D)
	@echo "$(IR_LOAD_SCALE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/heaviest.txt: $(foreach run,$(IR_MARGIN_RUNS),$(POWER_DIR)/power_$(run).json $(POWER_DIR)/macros_$(run).json) \
		checks/ir_margin.py
	python3 checks/ir_margin.py heaviest $(foreach run,$(IR_MARGIN_RUNS),\
		--run $(run) $(POWER_DIR)/power_$(run).json $(POWER_DIR)/macros_$(run).json) --out $@

$(POWER_DIR)/margin_%/VSS.voltage.csv: $(POWER_DIR)/%.pins.saif $(POWER_DIR)/macros_%.json $(POWER_DIR)/margin.stamp \
		checks/ir_drop.tcl $(CHECK_CONSTRAINTS)
	IR_RUN=$* IR_DEF=$(POWER_DEF) IR_SPEF=$(POWER_SPEF) IR_SDC="$(POWER_SDC_$*)" IR_ACTIVITY=$< \
		IR_MACROS=$(POWER_DIR)/macros_$*.json IR_DIR=$(POWER_DIR)/margin_$* IR_LOAD_SCALE=$(IR_LOAD_SCALE) \
		openroad -no_splash -exit -threads 4 checks/ir_drop.tcl > $(POWER_DIR)/margin_$*.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/margin_$*.log; exit 1; }
	@grep -E '^IR:' $(POWER_DIR)/margin_$*.log

check-ir-margin: $(POWER_DIR)/heaviest.txt checks/ir_margin.py
	@run=$$(cat $<) && $(MAKE) --no-print-directory $(POWER_DIR)/margin_$$run/VSS.voltage.csv && \
		python3 checks/ir_margin.py check --voltages $(POWER_DIR)/margin_$$run --limit-pct $(IR_MARGIN_PCT) \
		--label "$$run at $(IR_LOAD_SCALE) times its power"

# Voltage maps that the margin check must fail: a node past the limit, an empty map and a missing one
IR_MARGIN_BAD := $(addprefix tests/cases/ir_margin_,over empty missing)

check-ir-margin-bad: checks/ir_margin.py
	@for voltages in $(IR_MARGIN_BAD); do \
		if result=$$(python3 checks/ir_margin.py check --voltages $$voltages --limit-pct $(IR_MARGIN_PCT) \
			--label $$voltages); then \
			echo "$$result"; echo "IR margin bad: FAIL, the check passed $$voltages"; exit 1; fi; \
		echo "$$result" | grep -E '^IR margin: FAIL' \
			|| { echo "$$result"; echo "IR margin bad: FAIL, no failing line for $$voltages"; exit 1; }; \
	done
	@echo "IR margin bad: PASS, the check fails on each of $(IR_MARGIN_BAD)"

check-clock-gating: $(POWER_DIR)/layout.stamp checks/clock_gating.py
	python3 checks/clock_gating.py --netlist $(POWER_NETLIST) --top $(DESIGN) --report $(POWER_DIR)/clock_gating.rpt \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

check-memory-enables: $(POWER_DIR)/macros_workload.json $(POWER_DIR)/macros_mbist.json
	@cat $(POWER_DIR)/macros_workload.txt $(POWER_DIR)/macros_mbist.txt

# The floorplan script judges a placed design, so only its utilization line is read at the floorplan
check-utilization:
	@mkdir -p $(POWER_DIR)
	@[ -f $(LAYOUT_DIR)/1_floorplan.def ] || { echo "$(LAYOUT_DIR)/1_floorplan.def is missing"; exit 1; }
	@python3 flow/check_floorplan.py --def $(LAYOUT_DIR)/1_floorplan.def --settings flow/settings.tcl \
		> $(POWER_DIR)/floorplan_check.log 2>&1; \
		grep -E '^PASS utilization' $(POWER_DIR)/floorplan_check.log \
		|| { grep -E 'utilization' $(POWER_DIR)/floorplan_check.log; echo "no passing utilization line"; exit 1; }
	@grep -E '^Floorplan: core' $(LAYOUT_DIR)/floorplan.log || true
