# =============================================================================
# eco.mk
# Damaged inputs of the ECO's report and SPEF readers
# =============================================================================

ECO_CASES      := build/eco_cases
HOLD_ENDPOINTS := tclsh tests/eco_hold_endpoints.tcl
SPEF_DROP      := $(PYTHON_EXE) flow/spef_drop.py

.PHONY: eco-hold-report-selftest spef-drop-selftest

# -----------------------------------------------------------------------------
# Sign-off hold report
# -----------------------------------------------------------------------------
# At 50 ps the good report gives its two pin endpoints and leaves its output
# port alone. Each damaged report, and a missing one, must stop the reader.
# $(1) case, $(2) message
hold_case = $(HOLD_ENDPOINTS) $(1) 20 > $(ECO_CASES)/hold/$(basename $(notdir $(1))).log 2>&1; test $$? -eq 1; \
	grep -q "$(2)" $(ECO_CASES)/hold/$(basename $(notdir $(1))).log

eco-hold-report-selftest:
	rm -rf $(ECO_CASES)/hold
	mkdir -p $(ECO_CASES)/hold
	$(HOLD_ENDPOINTS) tests/cases/hold_report_good.rpt 50 > $(ECO_CASES)/hold/good.log 2>&1
	diff tests/cases/hold_report_good.expected $(ECO_CASES)/hold/good.log
	$(call hold_case,tests/cases/hold_report_no_path.rpt,FAIL: no path in)
	$(call hold_case,tests/cases/hold_report_no_endpoint.rpt,FAIL: no endpoint ahead of a slack line)
	$(call hold_case,tests/cases/hold_report_no_slack.rpt,FAIL: the path at line 3 .* has no slack line)
	$(call hold_case,tests/cases/hold_report_truncated.rpt,FAIL: the path at line 33 .* has no slack line)
	$(call hold_case,tests/cases/hold_report_unparsed.rpt,FAIL: unparsed line 33 )
	$(call hold_case,$(ECO_CASES)/hold/no_such.rpt,FAIL: cannot read the hold report)
	@echo "eco-hold-report-selftest: the good report passes and every damaged one stops the reader"

# -----------------------------------------------------------------------------
# SPEF copy without the changed nets
# -----------------------------------------------------------------------------
# The good copy loses exactly the two listed nets. A cut file, a file without
# nets and a net that the SPEF lacks must fail and leave no copy.
# $(1) case, $(2) SPEF, $(3) net list, $(4) message
spef_case = $(SPEF_DROP) $(2) $(3) $(ECO_CASES)/spef/$(1).spef > $(ECO_CASES)/spef/$(1).log 2>&1; test $$? -eq 1; \
	grep -q "$(4)" $(ECO_CASES)/spef/$(1).log; test ! -e $(ECO_CASES)/spef/$(1).spef

spef-drop-selftest:
	rm -rf $(ECO_CASES)/spef
	mkdir -p $(ECO_CASES)/spef
	$(SPEF_DROP) tests/cases/spef_small.spef tests/cases/spef_nets.txt $(ECO_CASES)/spef/good.spef \
	    > $(ECO_CASES)/spef/good.log 2>&1
	grep -q "^spef_drop.py: 2 nets dropped" $(ECO_CASES)/spef/good.log
	test "$$(grep '^\*D_NET' $(ECO_CASES)/spef/good.spef | cut -d' ' -f2 | tr '\n' ' ')" = "*1 cmp_index[0] "
	$(call spef_case,truncated,tests/cases/spef_truncated.spef,tests/cases/spef_nets.txt,ends inside net \*2)
	$(call spef_case,no_nets,tests/cases/spef_no_nets.spef,tests/cases/spef_nets.txt,holds no \*D_NET)
	$(call spef_case,unknown_net,tests/cases/spef_small.spef,tests/cases/spef_unknown_net.txt,not in .*: _00009_)
	@echo "spef-drop-selftest: the good copy drops its two nets and every damaged input fails"
