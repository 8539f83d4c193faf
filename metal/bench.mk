# Release 1.4's bench: its case files and the bad designs that it must catch

METAL_BENCH_DIR = $(METAL_DIR)/bench
METAL_CASE_DIR ?= tests/cases

.PHONY: check-metal-cases check-metal-cases-bad metal-bench-bad metal-bench-revision

# The patched generator must write every committed metal case file as it stands, release 1.5's aside
check-metal-cases: metal-src
	@rm -f $(METAL_SRC)/tests/cases/*.hex
	cd $(METAL_SRC) && python3 tests/cases/generate.py > generate.log
	@failed=0; for case in $(METAL_CASE_DIR)/metal_*.hex; do \
		case " $(R15_CASES) " in *" $$(basename $$case) "*) continue;; esac; \
		cmp -s $$case $(METAL_SRC)/tests/cases/$$(basename $$case) \
			|| { echo "$$(basename $$case) differs from the patched generator's"; failed=1; }; \
	done; \
	for case in $(METAL_SRC)/tests/cases/*.hex; do \
		[ -f $(METAL_CASE_DIR)/$$(basename $$case) ] || { echo "$$(basename $$case) is not committed"; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "Case files: every metal case equals the patched generator's"

# The same compare on copies with one word of metal_fail_low.hex changed and
# metal_idle.hex missing: it must fail on both
check-metal-cases-bad: metal-src
	@rm -rf $(METAL_BENCH_DIR)/cases_bad && mkdir -p $(METAL_BENCH_DIR)/cases_bad
	@cp tests/cases/metal_*.hex $(METAL_BENCH_DIR)/cases_bad/
	@rm $(METAL_BENCH_DIR)/cases_bad/metal_idle.hex
	@sed -i '0,/^56504702$$/s//56504701/' $(METAL_BENCH_DIR)/cases_bad/metal_fail_low.hex
	@! cmp -s tests/cases/metal_fail_low.hex $(METAL_BENCH_DIR)/cases_bad/metal_fail_low.hex \
		|| { echo "the changed copy equals the case file"; exit 1; }
	@if $(MAKE) --no-print-directory check-metal-cases METAL_CASE_DIR=$(METAL_BENCH_DIR)/cases_bad \
		> $(METAL_BENCH_DIR)/cases_bad.log 2>&1; then \
		cat $(METAL_BENCH_DIR)/cases_bad.log; echo "Case files: the bad copies went unseen, which they must not"; exit 1; fi
	@grep -x "metal_fail_low.hex differs from the patched generator's" $(METAL_BENCH_DIR)/cases_bad.log
	@grep -x "metal_idle.hex is not committed" $(METAL_BENCH_DIR)/cases_bad.log
	@echo "Case files: the changed and the missing case fail the compare, as they must"

# Bad designs. Each patch in tests/cases goes on a copy of the revision's
# sources in its own folder, and the named runs of the bench must fail there.
# A run must print the SEEN line (a pattern) and not the UNSEEN one, and with
# EXACT every section that claims a fail stop on F+3 must report an error.
METAL_BAD_DESIGNS := bad_stop_early bad_stop_late bad_fail_low_late bad_bist_clear bad_bist_stuck

METAL_BAD_RUNS_bad_stop_early := fail_stop fail_low
METAL_BAD_EXACT_bad_stop_early := yes
METAL_BAD_RUNS_bad_stop_late := fail_stop fail_low
METAL_BAD_EXACT_bad_stop_late := yes
METAL_BAD_RUNS_bad_fail_low_late := fail_low
METAL_BAD_SEEN_bad_fail_low_late := ^ERROR .*, 2 edges after that of port [0-3], expected 1$$
METAL_BAD_RUNS_bad_bist_clear := mbist
METAL_BAD_SEEN_bad_bist_clear := ^ERROR .*: BIST_RESULT reads 0+ff after a BIST_START, which must clear it$$

# A stuck bit alone sets BIST_RESULT in both BIST runs, and the second start
# still clears it, so the clear check must stay quiet there
METAL_BAD_RUNS_bad_bist_stuck := mbist
METAL_BAD_SEEN_bad_bist_stuck := ^ERROR .*: read 3003 gave 0+ff, expected 0+ \(mask f+\)$$
METAL_BAD_UNSEEN_bad_bist_stuck := which must clear it

METAL_BAD_TESTS := $(sort $(foreach design,$(METAL_BAD_DESIGNS),$(METAL_BAD_RUNS_$(design))))

# One design after another, so that the simulator keeps to four threads
metal-bench-bad: metal-src
	@failed=0; for design in revision $(METAL_BAD_DESIGNS); do \
		echo "== $$design"; \
		$(MAKE) --no-print-directory metal-bench-$$design || { failed=$$((failed + 1)); echo "== $$design failed"; }; \
	done; \
	test $$failed -eq 0 && echo "Bad designs: the bench fails on all $(words $(METAL_BAD_DESIGNS)) and passes on the revision"

# The revision itself must pass every run that a bad design uses
metal-bench-revision: metal-src
	@$(MAKE) --no-print-directory metal-bench-run METAL_RUN_SRC=$(METAL_SRC) METAL_RUN_TESTS="$(METAL_BAD_TESTS)" \
		METAL_RUN_LOGS=$(METAL_BENCH_DIR)/revision
	@for test in $(METAL_BAD_TESTS); do \
		tail -1 $(METAL_BENCH_DIR)/revision/$$test.log | grep -qx 'BENCH PASS' \
			|| { echo "revision: +test=$$test fails, see $(METAL_BENCH_DIR)/revision/$$test.log"; exit 1; }; \
	done

metal-bench-bad_%: metal-src tests/cases/bad_%.patch
	@rm -rf $(METAL_BENCH_DIR)/bad_$* && mkdir -p $(METAL_BENCH_DIR)/bad_$*
	@cp -r $(METAL_SRC) $(METAL_BENCH_DIR)/bad_$*/src
	@patch -s -d $(METAL_BENCH_DIR)/bad_$*/src -p1 --no-backup-if-mismatch < tests/cases/bad_$*.patch \
		|| { echo "tests/cases/bad_$*.patch does not apply"; exit 1; }
	@$(MAKE) --no-print-directory metal-bench-run METAL_RUN_SRC=$(METAL_BENCH_DIR)/bad_$*/src \
		METAL_RUN_TESTS="$(METAL_BAD_RUNS_bad_$*)" METAL_RUN_LOGS=$(METAL_BENCH_DIR)/bad_$*
	@failed=0; for test in $(METAL_BAD_RUNS_bad_$*); do \
		log=$(METAL_BENCH_DIR)/bad_$*/$$test.log; \
		if tail -1 $$log | grep -qx 'BENCH PASS'; then \
			echo "bad_$*: +test=$$test passed, which it must not"; failed=1; continue; fi; \
		tail -1 $$log | grep -qx 'BENCH FAIL' || { echo "bad_$*: +test=$$test did not finish, see $$log"; failed=1; }; \
		if [ -n '$(METAL_BAD_SEEN_bad_$*)' ] && ! grep -qE '$(METAL_BAD_SEEN_bad_$*)' $$log; then \
			echo "bad_$*: +test=$$test failed without the line it must print, see $$log"; failed=1; fi; \
		if [ -n '$(METAL_BAD_UNSEEN_bad_$*)' ] && grep -qE '$(METAL_BAD_UNSEEN_bad_$*)' $$log; then \
			echo "bad_$*: +test=$$test printed '$(METAL_BAD_UNSEEN_bad_$*)', which it must not"; failed=1; fi; \
		if [ -n '$(METAL_BAD_EXACT_bad_$*)' ]; then \
			exact=$$(grep -c '^SECTION .*(exact fail stop)' $$log); \
			blind=$$(grep '^SECTION .*(exact fail stop)' $$log | grep -c ', 0 errors$$'); \
			echo "bad_$*: +test=$$test, $$exact sections claim a stop on F+3, $$blind of them see nothing"; \
			[ $$exact -gt 0 ] && [ $$blind -eq 0 ] || failed=1; \
		fi; \
		grep -m 3 '^ERROR' $$log; \
	done; \
	test $$failed -eq 0 && echo "bad_$*: the bench fails as it must"
