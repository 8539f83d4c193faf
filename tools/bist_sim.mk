# Memory BIST on the final netlist with poppy: the bench's +test=mbist run and the stuck-bit fault bench

BIST_DIR ?= build/bist
BIST_NETLIST ?= $(LAYOUT_DIR)/6_final.v
BIST_CLK_NS ?= 8.51
BIST_TB ?= tb/vpg_chip_tb.sv
BIST_FAULT_TB ?= tb/mbist_fault_tb.sv
BIST_CASE ?= mbist
BIST_BENCH_SIM = $(SIM) --threads 4 --build-threads 4 $(SIM_MODELS) $(BIST_NETLIST) $(BIST_TB) --top vpg_chip_tb
BIST_FAULT_SIM = $(SIM) --threads 1 --build-threads 1 $(SIM_MODELS) $(BIST_NETLIST) $(BIST_FAULT_TB) \
	--top mbist_fault_tb

# Fault cases as macro:bit:stuck value, with macros bank0 to bank7 and prog0 to prog3
BIST_FAULTS ?= bank3:41:1 prog2:17:0 bank7:63:0 prog0:0:1
BIST_NEGATIVE ?= bank5:9:1

.PHONY: bist-sim bist-fault bist-fault-negative bist-netlist

bist-netlist:
	@[ -f $(BIST_NETLIST) ] || { echo "$(BIST_NETLIST) is missing: run the layout flow first"; exit 1; }

# The run passes only on the bench's last line
bist-sim: bist-netlist $(BIST_TB) tests/cases/$(BIST_CASE).hex
	@mkdir -p $(BIST_DIR)
	$(BIST_BENCH_SIM) +test=$(BIST_CASE) +period_ns=$(BIST_CLK_NS) > $(BIST_DIR)/mbist.log 2>&1; status=$$?; \
		grep -E '^(ERROR|FIGURE|RUN|BENCH)' $(BIST_DIR)/mbist.log | tail -16; \
		[ $$status -eq 0 ] && tail -1 $(BIST_DIR)/mbist.log | grep -qx 'BENCH PASS'
	@awk '/^FIGURE bist_start_ns/ { start = $$3 } /^FIGURE bist_end_ns/ { end = $$3 } \
		END { printf "BIST %d ns, %.0f cycles from the write to the end of the first idle poll\n", \
		end - start, (end - start) / $(BIST_CLK_NS) }' $(BIST_DIR)/mbist.log

# One case at a time, so that the runs keep to four simulator threads
bist-fault: bist-netlist $(BIST_FAULT_TB)
	@mkdir -p $(BIST_DIR)
	@passed=0; failed=0; \
	for fault in $(BIST_FAULTS); do \
		set -- $$(echo $$fault | tr ':' ' '); \
		log=$(BIST_DIR)/fault_$$1_$$2_$$3.log; \
		echo "== $$1 A_DOUT[$$2] stuck at $$3"; \
		if $(BIST_FAULT_SIM) +macro=$$1 +bit=$$2 +stuck=$$3 > $$log 2>&1 && tail -1 $$log | grep -qx 'FAULT PASS'; \
		then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== failed, see $$log"; fi; \
		grep -E '^(ERROR|FAULT (BIST|PASS|FAIL))' $$log; \
	done; \
	echo "== negative run"; \
	if $(MAKE) --no-print-directory bist-fault-negative; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The bench is told to expect a fault that is never forced. It must fail, and
# for that reason alone, so a bench that cannot see a missing fail shows here.
bist-fault-negative: bist-netlist $(BIST_FAULT_TB)
	@mkdir -p $(BIST_DIR)
	@set -- $$(echo $(BIST_NEGATIVE) | tr ':' ' '); \
	log=$(BIST_DIR)/fault_negative.log; \
	if $(BIST_FAULT_SIM) +macro=$$1 +bit=$$2 +stuck=$$3 +no_force > $$log 2>&1; then \
		echo "the fault bench passed with no fault forced"; exit 1; fi; \
	grep -E '^(ERROR|FAULT (BIST|PASS|FAIL))' $$log; \
	grep -q "^ERROR .*no fail seen on $$1," $$log && grep -qx 'FAULT FAIL with 1 errors' $$log \
		|| { echo "the fault bench failed for another reason, see $$log"; exit 1; }; \
	echo "the fault bench failed as it must"
