# Activity of the testbench's power runs on the layout's final netlist, by poppy
#   make build/power/workload.run.log     the whole run, with its FIGURE lines
#   make build/power/workload.vcd         the whole run, every net
#   make build/power/workload.nets.saif   net activity inside the run's FIGURE window
# The window's two figures of each run are set in POWER_WINDOW_<run>.

POWER_DIR ?= build/power
POWER_NETLIST ?= $(LAYOUT_DIR)/6_final.v
# A speed grade runs its own bench copy and cases (NAME$(POWER_CASE_SUFFIX).hex) at its own period
POWER_TB ?= tb/vpg_chip_tb.sv
POWER_CASE_SUFFIX ?=
POWER_PERIOD_ARGS ?=
POWER_SIM = poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 4 $(SIM_MODELS) $(POWER_NETLIST) \
	$(POWER_TB) --top vpg_chip_tb
POWER_BENCH := $(POWER_TB) tb/physical_cells.v

# The layout stamp follows the content of the netlist, so that no rule of the layout flow runs from here
$(POWER_DIR)/%.run.log: $(POWER_DIR)/layout.stamp $(POWER_BENCH) tests/cases/%$(POWER_CASE_SUFFIX).hex
	@mkdir -p $(POWER_DIR)
	$(POWER_SIM) +test=$*$(POWER_CASE_SUFFIX) $(POWER_PERIOD_ARGS) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@tail -1 $@.new | grep -qx 'BENCH PASS' || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(FIGURE|BENCH)' $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/layout.stamp $(POWER_BENCH) tests/cases/%$(POWER_CASE_SUFFIX).hex
	@mkdir -p $(POWER_DIR)
	$(POWER_SIM) +test=$*$(POWER_CASE_SUFFIX) $(POWER_PERIOD_ARGS) -vcd $@ > $(POWER_DIR)/$*.vcd.log 2>&1 || { tail -20 $(POWER_DIR)/$*.vcd.log; exit 1; }
	@tail -1 $(POWER_DIR)/$*.vcd.log | grep -qx 'BENCH PASS' || { tail -20 $(POWER_DIR)/$*.vcd.log; exit 1; }

# The second run repeats the first and stops at the window's end, with the
# activity counted from its start. Stopping there is an exit of 1, so the
# window script judges the second run: the same start figure, no error, and
# activity over the whole window.
$(POWER_DIR)/%.nets.saif: $(POWER_DIR)/%.run.log checks/run_window.py
	window="$$(python3 checks/run_window.py --log $< --figures $(POWER_WINDOW_$*))" || exit 1; \
	$(POWER_SIM) +test=$*$(POWER_CASE_SUFFIX) $(POWER_PERIOD_ARGS) --activity $@ --activity-scope vpg_chip_tb.dut --activity-from $${window% *} \
		-timeout $${window#* } > $(POWER_DIR)/$*.window.log 2>&1; \
	python3 checks/run_window.py --log $< --figures $(POWER_WINDOW_$*) --window-log $(POWER_DIR)/$*.window.log --activity $@
