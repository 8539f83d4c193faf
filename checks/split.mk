# Power of each testbench run by unit, kind and clock gate, and the comparison's bad input
#   make power-split               split_<run>.json, split_<run>.rpt and gates_<run>.txt for every run
#   make check-power-compare-bad   COMPARE_BASE=<power folder> COMPARE_NEW=<power folder>

COMPARE_BAD_DIR ?= $(COMPARE_NEW)/bad
# Full load of the bad input as a share of the base, above the comparison's 85%
COMPARE_BAD_SHARE := 0.90

.PHONY: power-split check-power-compare-bad

power-split: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/split_$(run).json)

$(POWER_DIR)/split_%.json: $(POWER_DIR)/power_%.json $(POWER_DIR)/%.pins.saif $(POWER_DIR)/%.run.log \
		checks/power_split.tcl checks/parasitics.tcl $(CHECK_CONSTRAINTS)
	POWER_RUN=$* POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC="$(POWER_SDC_$*)" \
		POWER_ACTIVITY=$(POWER_DIR)/$*.pins.saif POWER_LOG=$(POWER_DIR)/$*.run.log POWER_WINDOW="$(POWER_WINDOW_$*)" \
		POWER_JSON=$< SPLIT_JSON=$@ SPLIT_REPORT=$(POWER_DIR)/split_$*.rpt SPLIT_GATES=$(POWER_DIR)/gates_$*.txt \
		sta -no_splash -exit -threads 4 checks/power_split.tcl > $(POWER_DIR)/split_$*.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/split_$*.log; exit 1; }
	@grep -E '^Split:' $(POWER_DIR)/split_$*.log

check-power-compare-bad: checks/power_compare.py
	@[ -n "$(COMPARE_BASE)" ] && [ -n "$(COMPARE_NEW)" ] \
		|| { echo "COMPARE_BASE and COMPARE_NEW must name the power folders of the two chips"; exit 1; }
	python3 checks/power_compare.py --base $(COMPARE_BASE) --new $(COMPARE_NEW) \
		--raise-full-load $(COMPARE_BAD_SHARE) --out $(COMPARE_BAD_DIR)
	@if result=$$(python3 checks/power_compare.py --base $(COMPARE_BASE) --new $(COMPARE_BAD_DIR)); then \
		echo "$$result"; echo "Power compare bad: FAIL, the comparison passed a full load raised to $(COMPARE_BAD_SHARE)"; \
		exit 1; fi; \
	echo "$$result" | grep -E '^Power compare: FAIL standard cells at full load' \
		|| { echo "$$result"; echo "Power compare bad: FAIL, no failing line for full load"; exit 1; }
	@echo "Power compare bad: PASS, the comparison fails a full load at $(COMPARE_BAD_SHARE) of the base"
