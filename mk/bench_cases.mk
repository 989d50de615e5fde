# =============================================================================
# bench_cases.mk
# Damaged bench expectations, each seen to fail
# =============================================================================

BENCH_CASES := build/bench_cases

.PHONY: bench-selftest

# Each case in tests/cases/bench_*.patch damages one expectation of a copy of
# the bench, which must stop on that check's failure and print nothing after
# its BENCH FAIL line. A case whose patch no longer applies fails too. The two
# recorded runs of the bench from before a failure held its caller must be
# refused by the same verdict.
bench-selftest:
	mkdir -p $(BENCH_CASES)
	python3 tests/bench_cases.py --judge tests/cases/bench_run_pass_after_fail.log "after CLEAR: STATUS" \
	    > $(BENCH_CASES)/judge_pass.log 2>&1; test $$? -ne 0
	grep -q "printed BENCH PASS" $(BENCH_CASES)/judge_pass.log
	python3 tests/bench_cases.py --judge tests/cases/bench_run_note_after_fail.log "first snapshot: error counts after" \
	    > $(BENCH_CASES)/judge_note.log 2>&1; test $$? -ne 0
	grep -q "printed on after its failure" $(BENCH_CASES)/judge_note.log
	JOBS=$(THREADS) python3 tests/bench_cases.py
