# =============================================================================
# exception_scope.mk
# Clocks and endpoints under each timing exception
# =============================================================================

# The stage's database is read as it stands and never rebuilt, so a missing
# one fails the check. Each mode is read once to list its exceptions, then
# once more per exception with that exception skipped, at SS.
SCOPE_STAGE ?= final
SCOPE_MODES ?= fast slow shift
SCOPE_OUT   ?= build/exception_scope/$(LEVEL)_$(SCOPE_STAGE)
SCOPE_JOBS  ?= 2

SCOPE_ENV    = FLOW_SDC_DIR=$(SDC_DIR) SCOPE_STAGE=$(SCOPE_STAGE) SCOPE_OUT=$(SCOPE_OUT)
SCOPE_RUN    = openroad -no_init -no_splash -threads $(THREADS) -exit tests/exception_scope.tcl

.PHONY: exception-scope exception-scope-selftest
exception-scope:
	rm -rf $(SCOPE_OUT)
	mkdir -p $(SCOPE_OUT)
	echo $(SCOPE_MODES) | tr ' ' '\n' | xargs -P $(SCOPE_JOBS) -L 1 sh -c \
	    'env $(SCOPE_ENV) SCOPE_ROLE=list SCOPE_MODE=$$0 $(SCOPE_RUN) > $(SCOPE_OUT)/$$0.log 2>&1; \
	     grep "^exception_scope:" $(SCOPE_OUT)/$$0.log' || true
	for mode in $(SCOPE_MODES); do \
	    count=$$(grep -c '^[0-9]' $(SCOPE_OUT)/$$mode.list.tsv 2>/dev/null); \
	    for index in $$(seq 1 $${count:-0}); do echo $$mode $$index; done; \
	done | xargs -P $(SCOPE_JOBS) -L 1 sh -c \
	    'env $(SCOPE_ENV) SCOPE_ROLE=scope SCOPE_MODE=$$0 SCOPE_INDEX=$$1 $(SCOPE_RUN) > $(SCOPE_OUT)/$$0_$$1.log 2>&1; \
	     grep "^exception_scope:" $(SCOPE_OUT)/$$0_$$1.log' || true
	SCOPE_ROLE=table SCOPE_LEVEL=$(LEVEL) SCOPE_MODES="$(SCOPE_MODES)" SCOPE_OUT=$(SCOPE_OUT) \
	    tclsh tests/exception_scope.tcl > $(SCOPE_OUT)/table.log 2>&1; \
	    status=$$?; grep "^exception_scope:" $(SCOPE_OUT)/table.log || cat $(SCOPE_OUT)/table.log; exit $$status

# =============================================================================
# Seen to fail
# =============================================================================
# The check must fail on the placed partition with a fast mode that holds a
# false path inside grp_clk, one that names an assertion that does not
# exist, an empty object list, a bound that matches no path and a command
# that its line does not show. The exception that names a real assertion
# must pass. A missing database and a lost or cut result must fail too.
SCOPE_CASES := build/exception_scope/selftest
SCOPE_TABLE  = SCOPE_ROLE=table SCOPE_LEVEL=lane_group SCOPE_MODES=fast tclsh tests/exception_scope.tcl
exception-scope-selftest:
	rm -rf $(SCOPE_CASES)
	mkdir -p $(SCOPE_CASES)
	$(MAKE) --no-print-directory exception-scope LEVEL=lane_group SCOPE_STAGE=no_such_stage SCOPE_MODES=fast \
	    SCOPE_OUT=$(SCOPE_CASES)/no_database > $(SCOPE_CASES)/no_database.out 2>&1; test $$? -ne 0
	grep -q "cannot read build/lane_group/no_such_stage.odb" $(SCOPE_CASES)/no_database.out
	grep -q "fast: no exception list" $(SCOPE_CASES)/no_database.out
	$(MAKE) --no-print-directory exception-scope LEVEL=lane_group SCOPE_STAGE=place SCOPE_MODES=fast \
	    SDC_DIR=tests/cases/exception_scope SCOPE_OUT=$(SCOPE_CASES)/check > $(SCOPE_CASES)/check.out 2>&1; \
	    test $$? -ne 0
	grep -q "lane_group_fast.sdc:13 set_false_path: hold grp_clk to grp_clk (same clock, [0-9]* endpoints such as [^)]*) without a named" \
	    $(SCOPE_CASES)/check.out
	grep -q "lane_group_fast.sdc:17 set_false_path: setup grp_clk to grp_clk (same clock" $(SCOPE_CASES)/check.out
	grep -q "lane_group_fast.sdc:20 set_max_delay: -to is empty" $(SCOPE_CASES)/check.out
	grep -q "lane_group_fast.sdc:23 set_max_delay: covers no path" $(SCOPE_CASES)/check.out
	grep -q "lane_group_fast.sdc:27 set_false_path: line 27 does not show set_false_path" $(SCOPE_CASES)/check.out
	grep -q "lane_group_fast.sdc:30 .*named a_group_frame" $(SCOPE_CASES)/check/exception_scope.rst
	grep -q "^exception_scope: lane_group FAIL, 5 failed items among 6 exceptions" $(SCOPE_CASES)/check.out
	cp -r $(SCOPE_CASES)/check $(SCOPE_CASES)/lost
	rm $(SCOPE_CASES)/lost/fast_6.tsv
	sed -i '$$d' $(SCOPE_CASES)/lost/fast_1.tsv
	SCOPE_OUT=$(SCOPE_CASES)/lost $(SCOPE_TABLE) > $(SCOPE_CASES)/lost.out 2>&1; test $$? -ne 0
	grep -q "lane_group_fast.sdc:13 set_false_path: no scope result, .*fast_1.tsv is incomplete" $(SCOPE_CASES)/lost.out
	grep -q "lane_group_fast.sdc:30 set_false_path: no scope result, cannot read" $(SCOPE_CASES)/lost.out
	@echo "exception-scope-selftest: same-clock exceptions without a real assertion, an empty list, a bound on no path,"
	@echo "exception-scope-selftest: an unplaced command, a missing database and lost or cut results each fail"
