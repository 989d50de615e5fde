# =============================================================================
# views.mk
# Hand-off views of one level
# =============================================================================

VIEWS_DB          ?= $(OUT)/final.odb
VIEWS_DIR         ?= $(OUT)/views
VIEWS_GDS         ?= $(OUT)/final.gds
VIEWS_LIB_CORNERS ?= ss tt ff

# Only the partition is handed on as an abstract with timing models.
views_abstract.lane_group  := $(OUT)/$(LEVEL).lef $(foreach corner,$(VIEWS_LIB_CORNERS),$(OUT)/$(LEVEL)_$(corner).lib)
views_abstract.thrasher_ed :=

.PHONY: views
views: $(VIEWS_DIR)/MANIFEST.txt

$(VIEWS_DIR)/MANIFEST.txt: $(VIEWS_DB) $(VIEWS_GDS) $(views_abstract.$(LEVEL)) flow/views.tcl \
                           $(SDC_DIR)/$(LEVEL)_common.sdc $(SDC_DIR)/$(LEVEL)_fast.sdc \
                           $(SDC_DIR)/$(LEVEL)_slow.sdc $(SDC_DIR)/$(LEVEL)_shift.sdc
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	    $(OPENROAD) -log $(VIEWS_DIR)/views.log flow/views.tcl
	for source in $(VIEWS_GDS) $(views_abstract.$(LEVEL)); do \
	    cp $$source $(VIEWS_DIR)/ || exit 1; \
	done
	cd $(VIEWS_DIR) && for view in $$(ls | grep -v -e '^MANIFEST' -e '\.log$$'); do \
	    test -s $$view || { echo "views: $$view is empty"; exit 1; }; \
	    printf '%-28s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1) || exit 1; \
	done > MANIFEST.tmp && echo "source database $(VIEWS_DB)" >> MANIFEST.tmp && mv MANIFEST.tmp MANIFEST.txt
	cat $@

# The target must fail on a level whose signal wires are gone.
VIEWS_BAD := build/views_dev/selftest
.PHONY: views-selftest
views-selftest: $(VIEWS_DB)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	VIEWS_DB=$(VIEWS_DB) VIEWS_BAD=$(VIEWS_BAD)/unrouted.odb \
	    openroad -no_init -no_splash -exit tests/cases/views_unrouted.tcl > $(VIEWS_BAD)/damage.log 2>&1
	$(MAKE) views VIEWS_DB=$(VIEWS_BAD)/unrouted.odb VIEWS_DIR=$(VIEWS_BAD)/views VIEWS_GDS= \
	    "views_abstract.$(LEVEL)=" > $(VIEWS_BAD)/views.out 2>&1; test $$? -ne 0
	grep -q "no parasitics written" $(VIEWS_BAD)/views.out
	@echo "views-selftest: the views target fails on an unrouted copy of $(LEVEL)"

# =============================================================================
# Hand-off constraints against the team's
# =============================================================================
# Each mode is timed twice at SS on the same netlist and parasitics: the
# team's constraints in OpenROAD on the level's database, then the hand-off
# file alone in sta. Neither run has prerequisites, so that the check never
# rebuilds a level, and a missing file fails it.
VIEWS_SDC_OUT   ?= build/views_sdc/$(LEVEL)
VIEWS_SDC_MODES := fast slow shift
VIEWS_SDC_RUN    = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) SDC_DIR=$(SDC_DIR) OUT_DIR=$(VIEWS_SDC_OUT)

.PHONY: views-sdc views-sdc-selftest
views-sdc:
	rm -rf $(VIEWS_SDC_OUT)
	mkdir -p $(VIEWS_SDC_OUT)
	status=0; \
	for mode in $(VIEWS_SDC_MODES); do \
	    $(VIEWS_SDC_RUN) MODE=$$mode ROLE=reference \
	        openroad -no_init -no_splash -threads $(THREADS) -exit tests/check_views_sdc.tcl \
	        > $(VIEWS_SDC_OUT)/$${mode}_reference.log 2>&1; \
	    $(VIEWS_SDC_RUN) MODE=$$mode ROLE=handoff \
	        sta -no_init -no_splash -threads $(THREADS) -exit tests/check_views_sdc.tcl \
	        > $(VIEWS_SDC_OUT)/$${mode}_handoff.log 2>&1 || status=1; \
	    grep -h "^views_sdc:" $(VIEWS_SDC_OUT)/$${mode}_reference.log $(VIEWS_SDC_OUT)/$${mode}_handoff.log; \
	    grep -q "^views_sdc: $$mode PASS" $(VIEWS_SDC_OUT)/$${mode}_handoff.log || status=1; \
	done; \
	exit $$status

# The check must fail on a copy whose fast file sources the sign-off helper,
# whose slow budgets lost their reference pins and whose shift file is gone.
VIEWS_SDC_BAD := build/views_sdc/selftest_$(LEVEL)
views-sdc-selftest:
	rm -rf $(VIEWS_SDC_BAD)
	mkdir -p $(VIEWS_SDC_BAD)
	tclsh tests/cases/views_sdc_faults.tcl $(VIEWS_DIR) $(VIEWS_SDC_BAD)/views $(LEVEL)
	$(MAKE) views-sdc VIEWS_DIR=$(VIEWS_SDC_BAD)/views VIEWS_SDC_OUT=$(VIEWS_SDC_BAD)/check \
	    > $(VIEWS_SDC_BAD)/check.out 2>&1; test $$? -ne 0
	grep -q "^views_sdc: fast FAIL, the hand-off constraints source other files" $(VIEWS_SDC_BAD)/check.out
	grep -q "^views_sdc: slow FAIL, [0-9]* figures differ" $(VIEWS_SDC_BAD)/check.out
	grep -q "^views_sdc: shift handoff cannot run: no hand-off constraints" $(VIEWS_SDC_BAD)/check.out
	@echo "views-sdc-selftest: a sourced helper, lost reference pins and a missing mode each fail"
