# Release 1.5's bench with poppy, on a copy of either part's sources at that part's clock period. Each run's log
# goes to R15_RUN_LOGS/TEST.log.
#   make r15-bench-run R15_RUN_SRC=build/r15_125/src R15_RUN_TESTS="rate_125" R15_RUN_PERIOD=8.0 R15_RUN_LOGS=DIR

R15_RUN_SRC ?= build/r15/src
R15_RUN_TESTS ?= rate sync_chain sync_stop underrun
R15_RUN_PERIOD ?= 8.51
R15_RUN_LOGS ?= build/r15/bench/runs

.PHONY: r15-bench-run

# One run at a time on four threads. The verdict is the log's last line, which the caller judges.
r15-bench-run:
	@mkdir -p $(R15_RUN_LOGS)
	@for test in $(R15_RUN_TESTS); do \
		$(SIM) --threads 4 --build-threads 4 $(SIM_MODELS) $(addprefix $(R15_RUN_SRC)/,$(BASE_RTL)) \
			$(R15_RUN_SRC)/tb/vpg_chip_tb.sv --top vpg_chip_tb +test=$$test +period_ns=$(R15_RUN_PERIOD) \
			> $(R15_RUN_LOGS)/$$test.log 2>&1; \
		echo "$(R15_RUN_SRC) +test=$$test: $$(tail -1 $(R15_RUN_LOGS)/$$test.log)"; \
	done
