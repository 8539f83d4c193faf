# Release 1.5's bench: its case files, and its runs on both parts before and after the sequencer and sync mends

R15_BENCH_DIR = build/r15/bench
R15_CASE_DIR ?= tests/cases
R15_TESTS := rate sync_chain sync_stop underrun sync_row sync_search
R15_CASES := $(foreach test,$(R15_TESTS),metal_$(test).hex $(test)_125.hex)

# The ERROR line that each run must print on the unmended sources, one pattern per fault it covers
R15_FAULT_gap := ^ERROR .*: vector [0-9]+ follows after [0-9]+ cycles at period [0-9]+, a gap at the sustained rate$$
R15_FAULT_release := ^ERROR .*: release to first strobe [0-9]+ cycles, at most 1$$
R15_FAULT_skew := ^ERROR .*: first strobes after it differ by [0-9]+ cycles$$
R15_FAULT_sync_err := ^ERROR .*: port [0-3]: SYNC_ERR reads 0, expected 1$$
R15_FAULT_underrun := ^ERROR .*: port [0-3]: UNDERRUN is set but no vector came late at the pins$$
R15_FAULT_search := ^ERROR .*: release to first strobe [0-9]+ cycles, at most 4$$
R15_FAULTS_rate := gap
R15_FAULTS_sync_chain := release skew
R15_FAULTS_sync_stop := sync_err
R15_FAULTS_underrun := underrun
R15_FAULTS_sync_row := skew
R15_FAULTS_sync_search := search

# A stop that missed its edge against the release makes the sync_stop and sync_search runs prove nothing
R15_MISPLACED := expected E[-+][0-9]+$$|so the stop edge is unknown$$

.PHONY: check-r15-cases check-r15-cases-bad r15-unmended-src r15-bench-unmended r15-bench-mended r15-mended-logs \
	r15-before-src r15-bench-rows-before r15-bench-search-before r15-search-before-logs r15-bench-thresholds-before \
	r15-thresholds-before-logs r15-bench-rows-eight-before r15-rows-eight-before-logs

# Both patched generators must write every committed case file of their part as it stands, the new ones from
# R15_CASE_DIR and the others from tests/cases
check-r15-cases: r15-src r15g-src
	@rm -f $(R15_SRC)/tests/cases/*.hex $(R15G_SRC)/tests/cases/*.hex
	cd $(R15_SRC) && python3 tests/cases/generate.py > generate.log
	cd $(R15G_SRC) && python3 tests/cases/generate.py --period-ns 8.0 > generate_125.log
	@failed=0; for case in $(R15_CASES); do \
		[ -f $(R15_SRC)/tests/cases/$$case ] || [ -f $(R15G_SRC)/tests/cases/$$case ] \
			|| { echo "$$case is not written by the patched generators"; failed=1; }; \
	done; \
	for case in $(R15_SRC)/tests/cases/*.hex $(R15G_SRC)/tests/cases/*.hex; do \
		name=$$(basename $$case); \
		case " $(R15_CASES) " in *" $$name "*) committed=$(R15_CASE_DIR)/$$name;; *) committed=tests/cases/$$name;; esac; \
		if [ ! -f $$committed ]; then echo "$$name is not committed"; failed=1; \
		elif ! cmp -s $$case $$committed; then echo "$$name differs from the patched generator's"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "Case files: every case of both parts equals the patched generators'"

# The same compare with one word of metal_sync_stop.hex changed and underrun_125.hex missing: it must fail on both
check-r15-cases-bad: r15-src r15g-src
	@rm -rf $(R15_BENCH_DIR)/cases_bad && mkdir -p $(R15_BENCH_DIR)/cases_bad
	@cp $(addprefix tests/cases/,$(R15_CASES)) $(R15_BENCH_DIR)/cases_bad/
	@rm $(R15_BENCH_DIR)/cases_bad/underrun_125.hex
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
		lines[-2] = "%08x" % (int(lines[-2], 16) ^ 1); open(sys.argv[1], "w").write("\n".join(lines))' \
		$(R15_BENCH_DIR)/cases_bad/metal_sync_stop.hex
	@! cmp -s tests/cases/metal_sync_stop.hex $(R15_BENCH_DIR)/cases_bad/metal_sync_stop.hex \
		|| { echo "the changed copy equals the case file"; exit 1; }
	@if $(MAKE) --no-print-directory check-r15-cases R15_CASE_DIR=$(R15_BENCH_DIR)/cases_bad \
		> $(R15_BENCH_DIR)/cases_bad.log 2>&1; then \
		cat $(R15_BENCH_DIR)/cases_bad.log; echo "Case files: the bad copies went unseen, which they must not"; exit 1; fi
	@grep -x "metal_sync_stop.hex differs from the patched generator's" $(R15_BENCH_DIR)/cases_bad.log
	@grep -x "underrun_125.hex is not committed" $(R15_BENCH_DIR)/cases_bad.log
	@echo "Case files: the changed and the missing case fail the compare, as they must"

# Both parts without the mends: every patch of their stacks but the RTL patches, so that the new bench and
# cases run on the present sequencer and sync logic
R15_UNMENDED := $(R15_BENCH_DIR)/unmended
R15_MENDS := %/rtl.patch %/rtl2.patch %/rtl3.patch %/rtl4.patch %/rtl5.patch

r15-unmended-src:
	@for part in 117 125; do \
		if [ $$part = 117 ]; then patches="$(METAL_PATCHES) $(filter-out $(R15_MENDS),$(sort $(wildcard r15/*.patch)))"; \
		else patches="$(GRADE_PATCHES) $(filter-out $(R15_MENDS),$(sort $(wildcard r15/125/*.patch)))"; fi; \
		rm -rf $(R15_UNMENDED)/$$part && mkdir -p $(R15_UNMENDED)/$$part/src/tests/cases; \
		cp -r rtl tb model $(R15_UNMENDED)/$$part/src/; \
		cp tests/cases/generate.py $(R15_UNMENDED)/$$part/src/tests/cases/; \
		for patch in $$patches; do \
			patch -s -d $(R15_UNMENDED)/$$part/src -p1 --no-backup-if-mismatch < $$patch \
				|| { echo "$$patch does not apply"; exit 1; }; \
		done; \
	done

# Each run must fail on the unmended sources of both parts, with the ERROR line of every fault that it covers
R15_UNMENDED_LOGS := $(foreach test,$(R15_TESTS),$(R15_UNMENDED)/117/logs/$(test).log \
	$(R15_UNMENDED)/125/logs/$(test)_125.log)

r15-bench-unmended: r15-unmended-src
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_UNMENDED)/117/src R15_RUN_TESTS="$(R15_TESTS)" \
		R15_RUN_PERIOD=8.51 R15_RUN_LOGS=$(R15_UNMENDED)/117/logs
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_UNMENDED)/125/src \
		R15_RUN_TESTS="$(addsuffix _125,$(R15_TESTS))" R15_RUN_PERIOD=8.0 R15_RUN_LOGS=$(R15_UNMENDED)/125/logs
	@failed=0; \
	for log in $(R15_UNMENDED_LOGS); do \
		if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "unmended: $$log passed, which it must not"; failed=1; \
		elif ! tail -1 $$log | grep -qx 'BENCH FAIL'; then echo "unmended: $$log did not finish"; failed=1; fi; \
		if grep -qE '$(R15_MISPLACED)' $$log; then echo "unmended: $$log misses its stop edge"; failed=1; fi; \
	done; \
	$(foreach test,$(R15_TESTS),$(foreach fault,$(R15_FAULTS_$(test)), \
	for log in $(R15_UNMENDED)/117/logs/$(test).log $(R15_UNMENDED)/125/logs/$(test)_125.log; do \
		line=$$(grep -m 1 -E '$(R15_FAULT_$(fault))' $$log) \
			&& echo "$(test), $(fault): $$line" || { echo "unmended: $$log lacks the $(fault) line"; failed=1; }; \
	done;)) \
	test $$failed -eq 0 && echo "Unmended: every run fails on both parts with the line of each fault it covers"

# Every run must pass on the mended sources of both parts
R15_MENDED := $(R15_BENCH_DIR)/mended

r15-bench-mended: r15-src r15g-src
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_SRC) R15_RUN_TESTS="$(R15_TESTS)" \
		R15_RUN_PERIOD=8.51 R15_RUN_LOGS=$(R15_MENDED)/117
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15G_SRC) R15_RUN_TESTS="$(addsuffix _125,$(R15_TESTS))" \
		R15_RUN_PERIOD=8.0 R15_RUN_LOGS=$(R15_MENDED)/125
	@$(MAKE) --no-print-directory r15-mended-logs

# The judgement alone, on the logs in R15_MENDED. Every sync_search section must print its release and skew
# figures once but no interval figure, and the run must end with the largest of each, which is the one sign-off
# reads. That release figure must be at most 4.
r15-mended-logs:
	@failed=0; for test in $(R15_TESTS); do \
		for log in $(R15_MENDED)/117/$$test.log $(R15_MENDED)/125/$${test}_125.log; do \
			tail -1 $$log | grep -qx 'BENCH PASS' || { echo "mended: $$log fails"; grep -m 3 '^ERROR' $$log; failed=1; }; \
		done; \
	done; \
	for log in $(R15_MENDED)/117/sync_search.log $(R15_MENDED)/125/sync_search_125.log; do \
		for figure in sync_release_cycles sync_skew_cycles; do \
			awk -v figure=$$figure -v prefix="mended: $$log, $$figure" ' \
				$$1 == "FIGURE" && $$2 == figure { value[++lines] = $$3; printed++ } \
				/^SECTION at / { sections++; \
					if (printed != 1) print prefix ": " printed + 0 " lines in the section at " $$3; printed = 0 } \
				END { most = -1; for (i = 1; i < lines; i++) if (value[i] > most) most = value[i]; \
					if (sections == 0 || printed != 1 || value[lines] != most) \
						print prefix ": " lines + 0 " lines for " sections + 0 " sections, the last " value[lines] \
							" where the largest is " most }' $$log | grep . && failed=1; \
		done; \
		release=$$(grep '^FIGURE sync_release_cycles ' $$log | tail -1 | cut -d ' ' -f 3); \
		[ -n "$$release" ] && [ "$$release" -le 4 ] \
			|| { echo "mended: $$log ends with the release figure $${release:-(none)}, over 4"; failed=1; }; \
		! grep -q '^FIGURE vector_interval_cycles ' $$log || { echo "mended: $$log prints an interval figure"; failed=1; }; \
		grep '^FIGURE ' $$log | tail -2 | sed "s|^|$$log: |"; \
	done; \
	test $$failed -eq 0 && echo "Mended: every run passes on both parts, and sync_search releases within 4 cycles"

# Both parts as released in 1.5: every patch of their stacks but the row mend, which lets a port take in rows of
# up to eight SYNC lines at once, and the mends that build on it
R15_ROW_MEND ?= r15/rtl2.patch r15/rtl3.patch r15/rtl4.patch r15/rtl5.patch r15/125/rtl.patch r15/125/rtl5.patch
R15_BEFORE := $(R15_BENCH_DIR)/before

r15-before-src:
	@for part in 117 125; do \
		if [ $$part = 117 ]; then patches="$(filter-out $(R15_ROW_MEND),$(R15_PATCHES))"; \
		else patches="$(filter-out $(R15_ROW_MEND),$(R15G_PATCHES))"; fi; \
		rm -rf $(R15_BEFORE)/$$part && mkdir -p $(R15_BEFORE)/$$part/src/tests/cases; \
		cp -r rtl tb model $(R15_BEFORE)/$$part/src/; \
		cp tests/cases/generate.py $(R15_BEFORE)/$$part/src/tests/cases/; \
		for patch in $$patches; do \
			patch -s -d $(R15_BEFORE)/$$part/src -p1 --no-backup-if-mismatch < $$patch \
				|| { echo "$$patch does not apply"; exit 1; }; \
		done; \
	done

# The ERROR lines of each section whose note matches the shell variable note, from a case file and its log, each
# after the note. A section's lines print ahead of its SECTION line, whose address the case file gives
# after the section's note.
R15_SECTION_LINES = awk -v note="$$note" ' \
	FNR == NR && /^\/\// { title = $$0 ~ note ? substr($$0, 4) : ""; next } \
	FNR == NR && title != "" && length($$0) == 8 && /^05/ { \
		header = substr($$0, 3); sub(/^0+/, "", header); rows[header] = title; title = ""; next } \
	FNR == NR { next } \
	/^ERROR / { errors[count++] = $$0; next } \
	/^SECTION at / { header = $$3; sub(/:$$/, "", header); \
		if (header in rows) for (i = 0; i < count; i++) print rows[header] ": " errors[i] } \
	/^(RUN|SECTION) / { count = 0 }'

# The rows of five and six in sync_row must fail there on both parts: the release figure over 4 in every such
# section and a skew in one at least
R15_ROW_NOTE := ^// a row of [56] at port 0
R15_ROW_release := ERROR .*: release to first strobe [0-9]+ cycles, at most 4$$
R15_ROW_skew := ERROR .*: first strobes after it differ by [0-9]+ cycles$$

r15-bench-rows-before: r15-before-src
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_BEFORE)/117/src R15_RUN_TESTS=sync_row \
		R15_RUN_PERIOD=8.51 R15_RUN_LOGS=$(R15_BEFORE)/117/logs
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_BEFORE)/125/src R15_RUN_TESTS=sync_row_125 \
		R15_RUN_PERIOD=8.0 R15_RUN_LOGS=$(R15_BEFORE)/125/logs
	@failed=0; \
	for run in 117/logs/sync_row.log:metal_sync_row.hex 125/logs/sync_row_125.log:sync_row_125.hex; do \
		log=$(R15_BEFORE)/$${run%%:*}; cases=tests/cases/$${run#*:}; \
		if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "before: $$log passed, which it must not"; failed=1; \
		elif ! tail -1 $$log | grep -qx 'BENCH FAIL'; then echo "before: $$log did not finish"; failed=1; fi; \
		note='$(R15_ROW_NOTE)'; $(R15_SECTION_LINES) $$cases $$log > $$log.rows; \
		sections=$$(grep -cE '$(R15_ROW_NOTE)' $$cases); \
		released=$$(grep -E '$(R15_ROW_release)' $$log.rows | sed 's/: ERROR .*//' | sort -u | wc -l); \
		if [ $$sections -eq 0 ] || [ $$released -ne $$sections ]; then \
			echo "before: $$log shows the release figure over 4 in $$released of $$sections rows of five or six"; \
			failed=1; fi; \
		grep -m 1 -E '$(R15_ROW_skew)' $$log.rows | sed "s|^|$${run%%/*}, |" | grep . \
			|| { echo "before: $$log shows no skew in a row of five or six"; failed=1; }; \
		grep -E '$(R15_ROW_release)' $$log.rows | sed "s|^|$${run%%/*}, |"; \
	done; \
	test $$failed -eq 0 && echo "Before the row mend: sync_row fails on both parts in every row of five or six"

# Both parts without the search mend, which runs six rounds a cycle, and the mends that build on it: the sources
# of r15-before-src with those patches left out in place of the row mend
R15_SEARCH_MEND ?= r15/rtl3.patch r15/rtl4.patch r15/rtl5.patch r15/125/rtl5.patch
R15_SEARCH_BEFORE := $(R15_BENCH_DIR)/search_before

# sync_search must fail there on both parts, with the release figure over 4 in every section of the rows of seven
# and eight at port 0, the rows of four and eight lines that meet in changing orders, and the rows that move
# port 1 up
R15_SEARCH_NOTE := ^// (a row of [78] at port 0|rows of up to [48] among four ports meeting|rows of up to 3 among four ports)

r15-bench-search-before:
	@$(MAKE) --no-print-directory r15-before-src R15_ROW_MEND="$(R15_SEARCH_MEND)" R15_BEFORE=$(R15_SEARCH_BEFORE)
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_SEARCH_BEFORE)/117/src R15_RUN_TESTS=sync_search \
		R15_RUN_PERIOD=8.51 R15_RUN_LOGS=$(R15_SEARCH_BEFORE)/117/logs
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_SEARCH_BEFORE)/125/src \
		R15_RUN_TESTS=sync_search_125 R15_RUN_PERIOD=8.0 R15_RUN_LOGS=$(R15_SEARCH_BEFORE)/125/logs
	@$(MAKE) --no-print-directory r15-search-before-logs

# The judgement alone, on the logs in R15_SEARCH_BEFORE
r15-search-before-logs:
	@failed=0; \
	for run in 117/logs/sync_search.log:metal_sync_search.hex 125/logs/sync_search_125.log:sync_search_125.hex; do \
		log=$(R15_SEARCH_BEFORE)/$${run%%:*}; cases=tests/cases/$${run#*:}; \
		if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "before: $$log passed, which it must not"; failed=1; \
		elif ! tail -1 $$log | grep -qx 'BENCH FAIL'; then echo "before: $$log did not finish"; failed=1; fi; \
		note='$(R15_SEARCH_NOTE)'; $(R15_SECTION_LINES) $$cases $$log > $$log.search; \
		sections=$$(grep -cE '$(R15_SEARCH_NOTE)' $$cases); \
		released=$$(grep -E '$(R15_ROW_release)' $$log.search | sed 's/: ERROR .*//' | sort -u | wc -l); \
		if [ $$sections -eq 0 ] || [ $$released -ne $$sections ]; then \
			echo "before: $$log shows the release figure over 4 in $$released of $$sections sections"; failed=1; fi; \
		grep -E '$(R15_ROW_release)' $$log.search | sed "s|^|$${run%%/*}, |"; \
	done; \
	test $$failed -eq 0 && echo "Before the search mend: sync_search fails on both parts in every section of its rows"

# Both parts with their mended stacks and the search's threshold load and its assertion as they were before the
# mend, in which a port's thresholds toward another load only while both hold markers
R15_THRESHOLDS_FAULT := tests/cases/thresholds_fault.patch
R15_THRESHOLDS_BEFORE := $(R15_BENCH_DIR)/thresholds_before

# sync_search must fail there on both parts at the pins of every section in which ports 2 and 3 pass SYNC 1100
# three times after port 3's SYNC_ERR at SYNC 1001
R15_THRESHOLDS_NOTE := ^// ports 2 and 3 pass SYNC 1100 three times after
R15_THRESHOLDS_PINS := ERROR .*: (port [0-3]: (played|vector|data|pins|strobe)|sync [0-9]+ \(mask [01]+\): )

r15-bench-thresholds-before:
	@$(MAKE) --no-print-directory r15-before-src R15_ROW_MEND= R15_BEFORE=$(R15_THRESHOLDS_BEFORE) \
		R15_PATCHES="$(R15_PATCHES) $(R15_THRESHOLDS_FAULT)" R15G_PATCHES="$(R15G_PATCHES) $(R15_THRESHOLDS_FAULT)"
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_THRESHOLDS_BEFORE)/117/src \
		R15_RUN_TESTS=sync_search R15_RUN_PERIOD=8.51 R15_RUN_LOGS=$(R15_THRESHOLDS_BEFORE)/117/logs
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_THRESHOLDS_BEFORE)/125/src \
		R15_RUN_TESTS=sync_search_125 R15_RUN_PERIOD=8.0 R15_RUN_LOGS=$(R15_THRESHOLDS_BEFORE)/125/logs
	@$(MAKE) --no-print-directory r15-thresholds-before-logs

# The judgement alone, on the logs in R15_THRESHOLDS_BEFORE
r15-thresholds-before-logs:
	@failed=0; \
	for run in 117/logs/sync_search.log:metal_sync_search.hex 125/logs/sync_search_125.log:sync_search_125.hex; do \
		log=$(R15_THRESHOLDS_BEFORE)/$${run%%:*}; cases=tests/cases/$${run#*:}; \
		if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "before: $$log passed, which it must not"; failed=1; \
		elif ! tail -1 $$log | grep -qx 'BENCH FAIL'; then echo "before: $$log did not finish"; failed=1; fi; \
		note='$(R15_THRESHOLDS_NOTE)'; $(R15_SECTION_LINES) $$cases $$log > $$log.thresholds; \
		sections=$$(grep -cE '$(R15_THRESHOLDS_NOTE)' $$cases); \
		failing=$$(grep -E '$(R15_THRESHOLDS_PINS)' $$log.thresholds | sed 's/: ERROR .*//' | sort -u | wc -l); \
		if [ $$sections -eq 0 ] || [ $$failing -ne $$sections ]; then \
			echo "before: $$log fails at the pins in $$failing of $$sections sections after the SYNC_ERR"; failed=1; fi; \
		grep -E '$(R15_THRESHOLDS_PINS)' $$log.thresholds | sed "s|^|$${run%%/*}, |"; \
	done; \
	test $$failed -eq 0 && echo "Before the threshold mend: sync_search fails on both parts at the pins in every" \
		"section after the SYNC_ERR"

# Both parts without the mend of the rows of eight in changing orders: the sources of r15-before-src with that
# mend left out in place of the row mend
R15_ROWS_EIGHT_MEND ?= r15/rtl5.patch r15/125/rtl5.patch
R15_ROWS_EIGHT_BEFORE := $(R15_BENCH_DIR)/rows_eight_before

# sync_search must fail there on both parts with the release figure 5 in every section of the rows of eight that
# meet in changing orders, whatever its bound, and with figure 4 against the bound of 2 in every section of the
# three-port rows behind a REP, and nowhere else
R15_ROWS_EIGHT_NOTE := ^// (rows of up to 8 among four ports meeting in changing orders|renamed rows of up to 8|rows of up to 8 among ports 1, 2 and 3 meeting in changing orders),
R15_ROWS_EIGHT_release := ERROR .*: release to first strobe (5 cycles, at most [234]|4 cycles, at most 2)$$

r15-bench-rows-eight-before:
	@for patch in $(R15_ROWS_EIGHT_MEND); do [ -f $$patch ] || { echo "before: $$patch is missing"; exit 1; }; done
	@$(MAKE) --no-print-directory r15-before-src R15_ROW_MEND="$(R15_ROWS_EIGHT_MEND)" R15_BEFORE=$(R15_ROWS_EIGHT_BEFORE)
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_ROWS_EIGHT_BEFORE)/117/src R15_RUN_TESTS=sync_search \
		R15_RUN_PERIOD=8.51 R15_RUN_LOGS=$(R15_ROWS_EIGHT_BEFORE)/117/logs
	@$(MAKE) --no-print-directory r15-bench-run R15_RUN_SRC=$(R15_ROWS_EIGHT_BEFORE)/125/src \
		R15_RUN_TESTS=sync_search_125 R15_RUN_PERIOD=8.0 R15_RUN_LOGS=$(R15_ROWS_EIGHT_BEFORE)/125/logs
	@$(MAKE) --no-print-directory r15-rows-eight-before-logs

# The judgement alone, on the logs in R15_ROWS_EIGHT_BEFORE
r15-rows-eight-before-logs:
	@failed=0; \
	for run in 117/logs/sync_search.log:metal_sync_search.hex 125/logs/sync_search_125.log:sync_search_125.hex; do \
		log=$(R15_ROWS_EIGHT_BEFORE)/$${run%%:*}; cases=tests/cases/$${run#*:}; \
		if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "before: $$log passed, which it must not"; failed=1; \
		elif ! tail -1 $$log | grep -qx 'BENCH FAIL'; then echo "before: $$log did not finish"; failed=1; fi; \
		note='$(R15_ROWS_EIGHT_NOTE)'; $(R15_SECTION_LINES) $$cases $$log > $$log.rows; \
		sections=$$(grep -cE '$(R15_ROWS_EIGHT_NOTE)' $$cases); \
		released=$$(grep -E '$(R15_ROWS_EIGHT_release)' $$log.rows | sed 's/: ERROR .*//' | sort -u | wc -l); \
		if [ $$sections -eq 0 ] || [ $$released -ne $$sections ]; then \
			echo "before: $$log shows a release over its bound in $$released of $$sections sections"; failed=1; fi; \
		if [ $$(grep -c '^ERROR ' $$log) -ne $$(wc -l < $$log.rows) ]; then \
			echo "before: $$log fails outside the rows of eight"; grep -m 3 '^ERROR ' $$log; failed=1; fi; \
		grep -E '$(R15_ROWS_EIGHT_release)' $$log.rows | sed "s|^|$${run%%/*}, |"; \
	done; \
	test $$failed -eq 0 && echo "Before the early search: sync_search fails on both parts with the release figure 5" \
		"in every row of eight in changing orders and 4 in every three-port row behind a REP"
