# Release 1.4's bench with poppy on a copy of the revision's sources, for the
# bad designs of metal/bench.mk. Each run's log goes to METAL_RUN_LOGS/TEST.log.
#   make metal-bench-run METAL_RUN_SRC=build/metal/src METAL_RUN_TESTS="fail_stop mbist" METAL_RUN_LOGS=DIR

METAL_RUN_SRC ?= build/metal/src
METAL_RUN_TESTS ?= fail_stop fail_low mbist
METAL_RUN_LOGS ?= build/metal/bench/revision

.PHONY: metal-bench-run

# One run at a time on four threads. The verdict is the log's last line, which
# the caller judges, so a failing run does not stop the others.
metal-bench-run:
	@mkdir -p $(METAL_RUN_LOGS)
	@for test in $(METAL_RUN_TESTS); do \
		$(SIM) --threads 4 --build-threads 4 $(SIM_MODELS) $(addprefix $(METAL_RUN_SRC)/,$(BASE_RTL)) \
			$(METAL_RUN_SRC)/tb/vpg_chip_tb.sv --top vpg_chip_tb +test=$$test > $(METAL_RUN_LOGS)/$$test.log 2>&1; \
		echo "$(METAL_RUN_SRC) +test=$$test: $$(tail -1 $(METAL_RUN_LOGS)/$$test.log)"; \
	done
