# =============================================================================
# eco.mk
# Damaged inputs of the ECO's report readers
# =============================================================================

ECO_CASES      := build/eco_cases
HOLD_ENDPOINTS := tclsh tests/eco_hold_endpoints.tcl

.PHONY: eco-hold-report-selftest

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
