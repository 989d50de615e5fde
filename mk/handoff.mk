# =============================================================================
# handoff.mk
# Hand-off folder and its timing
# =============================================================================

HANDOFF             ?= build/handoff
HANDOFF_WORK        ?= build/handoff_work
HANDOFF_RUN         ?=
HANDOFF_MODES       ?= fast slow shift
HANDOFF_CORNERS     ?= SS TT FF
HANDOFF_JOBS        ?= 2
HANDOFF_SIGNOFF     ?= build/signoff
HANDOFF_TOP_DB      ?= build/thrasher_ed/final.odb
HANDOFF_TOP_GDS     ?= build/thrasher_ed/final.gds
HANDOFF_TOP_VIEWS   ?= build/thrasher_ed/views
HANDOFF_BLOCK_DB    ?= build/lane_group/final.odb
HANDOFF_BLOCK_GDS   ?= build/lane_group/final.gds
HANDOFF_BLOCK_VIEWS ?= build/lane_group/views
HANDOFF_ABSTRACT    ?= build/lane_group
HANDOFF_SOURCES     := Makefile mk/handoff.mk flow/handoff.tcl flow/handoff_kit.tcl flow/handoff_collect.tcl \
                       flow/open.tcl flow/kit.tcl flow/settings/thrasher_ed.tcl flow/settings/lane_group.tcl \
                       $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/thrasher_ed_$(mode).sdc) \
                       $(SDC_DIR)/thrasher_ed_common.sdc

LIBRARY_DIR         := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_ENV          = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RUN=$(HANDOFF_RUN) \
                       HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
                       HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) \
                       HANDOFF_TOP_GDS=$(HANDOFF_TOP_GDS) HANDOFF_TOP_VIEWS=$(HANDOFF_TOP_VIEWS) \
                       HANDOFF_BLOCK_DB=$(HANDOFF_BLOCK_DB) HANDOFF_BLOCK_GDS=$(HANDOFF_BLOCK_GDS) \
                       HANDOFF_BLOCK_VIEWS=$(HANDOFF_BLOCK_VIEWS) HANDOFF_ABSTRACT=$(HANDOFF_ABSTRACT) \
                       HANDOFF_SOURCES="$(HANDOFF_SOURCES)"

# One OpenROAD session on a level's database: $(1) level, $(2) step,
# $(3) more environment, $(4) log
handoff_session = FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF_WORK)/$(1) FLOW_KIT=$(KIT) FLOW_THREADS=1 \
                  FLOW_SDC=$(SDC_DIR)/$(1)_fast.sdc HANDOFF_KIT=$(HANDOFF_WORK)/kit HANDOFF_STEP=$(2) \
                  HANDOFF_OUT=$(HANDOFF_WORK)/$(1) $(3) \
                  openroad -no_init -no_splash -threads 1 -exit -log $(4) flow/handoff.tcl > /dev/null \
                  || { tail -n 20 $(4); exit 1; }

handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)
handoff_names  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     thrasher_ed_$(mode)_$(shell echo $(corner) | tr A-Z a-z)))

.PHONY: handoff handoff-parts

# The folder is made afresh on every run. No rule here names a level's
# database as a prerequisite, so that make never rebuilds a level for it.
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: give HANDOFF_RUN, the run that built the databases"; exit 1; }
	test -f $(KIT)/unpacked
	$(HANDOFF_ENV) tclsh flow/handoff_collect.tcl check
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/thrasher_ed $(HANDOFF_WORK)/lane_group
	$(MAKE) -j$(HANDOFF_JOBS) handoff-parts
	$(HANDOFF_ENV) tclsh flow/handoff_collect.tcl collect
	cat $(HANDOFF)/MANIFEST.txt

handoff-parts: $(HANDOFF_WORK)/lane_group/lane_group.v $(HANDOFF_WORK)/thrasher_ed/thrasher_ed.v \
               $(foreach name,$(handoff_names),$(HANDOFF_WORK)/thrasher_ed/$(name).sdc \
                   $(HANDOFF_WORK)/thrasher_ed/$(name).lib)

$(HANDOFF_WORK)/kit/done:
	tclsh flow/handoff_kit.tcl $(LIBRARY_DIR) $(dir $@) > $(HANDOFF_WORK)/kit.log
	touch $@

# Netlists of both levels and the top's LEF
$(HANDOFF_WORK)/%.v: $(HANDOFF_WORK)/kit/done
	$(call handoff_session,$(notdir $*),views,HANDOFF_DB=$(HANDOFF_$(if $(filter lane_group,$(notdir $*)),BLOCK,TOP)_DB),$(HANDOFF_WORK)/$(notdir $*)/views.log)

# Constraints and model of one mode and corner
$(HANDOFF_WORK)/thrasher_ed/thrasher_ed_%.sdc: $(HANDOFF_WORK)/kit/done
	$(call handoff_session,thrasher_ed,constraints,HANDOFF_DB=$(HANDOFF_TOP_DB) \
	    HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/thrasher_ed/parasitics/$(call handoff_corner,$*).spef,$(HANDOFF_WORK)/thrasher_ed/$*_constraints.log)

$(HANDOFF_WORK)/thrasher_ed/thrasher_ed_%.lib: $(HANDOFF_WORK)/thrasher_ed/thrasher_ed_%.sdc
	$(call handoff_session,thrasher_ed,model,HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SDC=$< \
	    HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/thrasher_ed/parasitics/$(call handoff_corner,$*).spef,$(HANDOFF_WORK)/thrasher_ed/$*_model.log)

# =============================================================================
# Timing in place from the folder alone
# =============================================================================
# The top is timed from its netlist, each partition from its abstract, with
# the folder's SPEF and SDC, against the sign-off run's figures. The top's
# own model then stands in a wrapper with the neighbours' budgets, against
# the port slacks in place.
HANDOFF_TIMING        ?= build/handoff_timing
HANDOFF_TIMING_RUNS   ?= fast:SS fast:FF slow:SS slow:FF shift:SS shift:FF
HANDOFF_SIGNOFF_TOP   ?= $(HANDOFF_SIGNOFF)/thrasher_ed
# The top's model cannot follow in-place timing to 0.5 ps. write_timing_model
# folds each input's clock insertion and data delay into one check without
# OCV, gives each output only its latest path, and splits the forwarded AXI
# clock from the registers it shares a tree with, so no reconvergence credit
# remains. Run 21 measured -38.2 to +73.7 ps (wrapper less in-place slack).
HANDOFF_WRAPPER_PS    ?= 80
HANDOFF_STA           := sta -no_init -no_splash -threads 1 -exit

# $(1) script, $(2) tag suffix, $(3) more environment
define handoff_runs
	echo $(HANDOFF_TIMING_RUNS) | tr ' ' '\n' | tr ':' ' ' | xargs -P $(HANDOFF_JOBS) -L 1 sh -c \
	    'tag=$$0_$$(echo $$1 | tr A-Z a-z); \
	     MODE=$$0 CORNER=$$1 HANDOFF_DIR=$(HANDOFF) OUT_DIR=$(HANDOFF_TIMING) FLOW_KIT=$(KIT) \
	     HANDOFF_KIT=$(HANDOFF_TIMING)/kit $(3) $(HANDOFF_STA) $(1) > $(HANDOFF_TIMING)/$${tag}$(2).log 2>&1; \
	     echo $$? > $(HANDOFF_TIMING)/$${tag}$(2).rc' || true
endef

.PHONY: handoff-timing
handoff-timing:
	rm -rf $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_TIMING)
	tclsh tests/handoff_check.tcl $(HANDOFF) "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)"
	tclsh flow/handoff_kit.tcl $(LIBRARY_DIR) $(HANDOFF_TIMING)/kit > $(HANDOFF_TIMING)/kit.log
	$(call handoff_runs,tests/handoff_timing.tcl,,)
	$(call handoff_runs,tests/handoff_wrapper.tcl,_wrapper, \
	    FLAT_PORTS=$(HANDOFF_TIMING)/$${tag}_ports.csv WRAPPER_TOLERANCE_PS=$(HANDOFF_WRAPPER_PS))
	status=0; \
	for run in $(HANDOFF_TIMING_RUNS); do \
	    tag=$$(echo $$run | tr ':' '_' | tr A-Z a-z); \
	    for part in "" _wrapper; do \
	        rc=$$(cat $(HANDOFF_TIMING)/$$tag$$part.rc 2>/dev/null || echo 3); \
	        grep -h "cannot run\|FAIL\|PASS" $(HANDOFF_TIMING)/$$tag$$part.log; \
	        [ $$rc -eq 0 ] || { echo "handoff-timing: $$tag$$part exited with $$rc"; status=1; }; \
	    done; \
	done; \
	tclsh tests/handoff_compare.tcl $(HANDOFF) $(HANDOFF_TIMING) $(HANDOFF_SIGNOFF_TOP) "$(HANDOFF_TIMING_RUNS)" \
	    || status=1; \
	exit $$status

# =============================================================================
# Flat timing from the folder
# =============================================================================
# The project's flat timing, run on the folder's netlists, SPEF and SDC with
# the same clock gate views, sets the abstract's own error apart. It needs
# a completed handoff-timing for the in-place figures that it lists beside.
HANDOFF_FLAT      ?= build/handoff_flat
HANDOFF_FLAT_HOME  = $(abspath $(HANDOFF_FLAT))/home
HANDOFF_FLAT_LIBS  = $(HANDOFF_FLAT_HOME)/platforms/asap7/lib/NLDM

.PHONY: handoff-flat
handoff-flat:
	rm -rf $(HANDOFF_FLAT)
	mkdir -p $(HANDOFF_FLAT_LIBS)
	tclsh flow/handoff_kit.tcl $(LIBRARY_DIR) $(HANDOFF_FLAT_LIBS) > $(HANDOFF_FLAT)/kit.log
	for lib in $(LIBRARY_DIR)/*; do \
	    test -e $(HANDOFF_FLAT_LIBS)/$$(basename $$lib) || ln -s $$lib $(HANDOFF_FLAT_LIBS)/ || exit 1; \
	done
	echo $(HANDOFF_TIMING_RUNS) | tr ' ' '\n' | tr ':' ' ' | xargs -P $(HANDOFF_JOBS) -L 1 sh -c \
	    'tag=$$0_$$(echo $$1 | tr A-Z a-z); suffix=$$(echo $$1 | tr A-Z a-z); \
	     env FLOW_HOME=$(HANDOFF_FLAT_HOME) FLOW_KIT=$(KIT) DEV=0 CLOCK_TREE_BUILT=1 MODE=$$0 CORNER=$$1 \
	     OUT_DIR=$(HANDOFF_FLAT) TOP_NETLIST=$(HANDOFF)/thrasher_ed.v BLOCK_NETLIST=$(HANDOFF)/lane_group.v \
	     "TOP_SPEF_$$1=$(HANDOFF)/thrasher_ed_$$suffix.spef" "BLOCK_SPEF_$$1=$(HANDOFF)/lane_group_$$suffix.spef" \
	     MODE_SDC=$(HANDOFF)/thrasher_ed_$${tag}.sdc $(HANDOFF_STA) tests/flat_timing.tcl \
	     > $(HANDOFF_FLAT)/$${tag}.log 2>&1; echo $$? > $(HANDOFF_FLAT)/$${tag}.rc' || true
	status=0; \
	printf "%-6s %-6s %14s %14s %14s %14s\n" mode corner "flat setup" "abstract setup" "flat hold" \
	    "abstract hold" > $(HANDOFF_FLAT)/summary.txt; \
	for run in $(HANDOFF_TIMING_RUNS); do \
	    tag=$$(echo $$run | tr ':' '_' | tr A-Z a-z); \
	    [ "$$(cat $(HANDOFF_FLAT)/$$tag.rc 2>/dev/null)" = 0 ] || { grep "^flat_timing" $(HANDOFF_FLAT)/$$tag.log | tail -3; status=1; }; \
	    flat=$$(cut -d, -f3,4 $(HANDOFF_FLAT)/$$tag.csv 2>/dev/null || echo "-,"); \
	    setup=$$(grep ",setup_all," $(HANDOFF_TIMING)/$$tag.csv 2>/dev/null | cut -d, -f4); \
	    hold=$$(grep ",hold_all," $(HANDOFF_TIMING)/$$tag.csv 2>/dev/null | cut -d, -f4); \
	    echo "$$run,$$flat,$$setup,$$hold" | tr ':' ',' | awk -F, \
	        '{ s = $$3 == "-" || $$3 == "" ? "-" : sprintf("%.1f", 1000 * $$3); \
	           h = $$4 == "" ? "-" : sprintf("%.1f", 1000 * $$4); \
	           printf "%-6s %-6s %14s %14s %14s %14s\n", $$1, $$2, s, $$5, h, $$6 }' \
	        >> $(HANDOFF_FLAT)/summary.txt; \
	done; \
	cat $(HANDOFF_FLAT)/summary.txt; \
	exit $$status

# =============================================================================
# Seen to fail
# =============================================================================
# The timing must stop on a folder without the FF SPEF, without the shift
# constraints, or with another run's netlist under a matching manifest, and
# must miss sign-off with the SS constraints at FF. The wrapper must miss
# with the FF insertion at SS. The other netlist and database are the top's
# routed design before its ECO.
HANDOFF_CASES         ?= build/handoff_cases
HANDOFF_OTHER_NETLIST ?= build/thrasher_ed/finish.v
HANDOFF_OTHER_DB      ?= build/thrasher_ed/finish.odb

# $(1) case, $(2) runs
handoff_case = tclsh tests/cases/handoff_damage.tcl $(HANDOFF) $(HANDOFF_CASES)/$(1) $(1) $(HANDOFF_OTHER_NETLIST) \
	    > /dev/null && \
	$(MAKE) --no-print-directory handoff-timing HANDOFF=$(HANDOFF_CASES)/$(1) \
	    HANDOFF_TIMING=$(HANDOFF_CASES)/$(1)_timing HANDOFF_TIMING_RUNS="$(2)" \
	    > $(HANDOFF_CASES)/$(1).log 2>&1; test $$? -ne 0

# Collection must stop before any session on a source that is not
# committed and on a database that sign-off did not read.
handoff_refused = $(MAKE) --no-print-directory handoff HANDOFF_RUN=0 HANDOFF=$(HANDOFF_CASES)/refused \
	    HANDOFF_WORK=$(HANDOFF_CASES)/refused_work $(1) > $(HANDOFF_CASES)/$(2).log 2>&1; test $$? -ne 0

.PHONY: handoff-selftest
handoff-selftest:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	touch $(HANDOFF_CASES)/uncommitted.tcl
	$(call handoff_refused,HANDOFF_SOURCES=$(HANDOFF_CASES)/uncommitted.tcl,uncommitted)
	grep -q "^handoff: $(HANDOFF_CASES)/uncommitted.tcl is not committed" $(HANDOFF_CASES)/uncommitted.log
	$(call handoff_refused,HANDOFF_TOP_DB=$(HANDOFF_OTHER_DB),other_database)
	grep -q "^handoff: $(HANDOFF_OTHER_DB) is not the build/thrasher_ed/final.odb" $(HANDOFF_CASES)/other_database.log
	test ! -e $(HANDOFF_CASES)/refused_work
	$(call handoff_case,missing_spef,fast:FF)
	grep -q "^handoff_check: FAIL, 1 views missing: thrasher_ed_ff.spef" $(HANDOFF_CASES)/missing_spef.log
	$(call handoff_case,missing_mode,shift:SS)
	grep -q "^handoff_check: FAIL, 3 views missing: thrasher_ed_shift_ss.sdc, .*thrasher_ed_shift_ff.sdc" \
	    $(HANDOFF_CASES)/missing_mode.log
	$(call handoff_case,other_netlist,fast:SS)
	grep -q "^handoff_timing: fast SS cannot run: .*thrasher_ed_ss.spef gives" $(HANDOFF_CASES)/other_netlist.log
	grep -q "^handoff_compare: fast  SS not timed" $(HANDOFF_CASES)/other_netlist.log
	$(call handoff_case,corner_constraints,fast:FF)
	grep -q "^handoff_compare: fast  FF setup_input .* differs" $(HANDOFF_CASES)/corner_constraints.log
	grep -q "^handoff_compare: FAIL" $(HANDOFF_CASES)/corner_constraints.log
	$(call handoff_case,corner_insertion,fast:SS shift:SS)
	grep -q "^handoff_wrapper: fast SS FAIL" $(HANDOFF_CASES)/corner_insertion.log
	grep -q "^handoff_wrapper: shift SS FAIL" $(HANDOFF_CASES)/corner_insertion.log
	grep -q "^handoff_compare: PASS" $(HANDOFF_CASES)/corner_insertion.log
	@echo "handoff-selftest: collection refuses an uncommitted source and a database that sign-off did not read"
	@echo "handoff-selftest: timing fails on a missing SPEF, a missing mode, another run's netlist,"
	@echo "handoff-selftest: the SS constraints at FF and the FF insertion at SS in fast and in shift"
