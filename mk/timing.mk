# =============================================================================
# timing.mk
# Flat timing and clock report across the hierarchy
# =============================================================================

TIMING     := build/timing
TIMING_JOBS ?= 2
DEV        ?= 0
STA        := sta -no_init -no_splash -threads 1 -exit

# A DEV run takes netlists written from the placed databases and no SPEF.
ifeq ($(DEV),1)
TOP_NETLIST   ?= $(TIMING)/dev/thrasher_ed_place.v
BLOCK_NETLIST ?= $(TIMING)/dev/lane_group_place.v
else
TOP_NETLIST   ?= build/thrasher_ed/final.v
BLOCK_NETLIST ?= build/lane_group/final.v
TOP_SPEF_SS   ?= build/thrasher_ed/views/thrasher_ed_ss.spef
TOP_SPEF_FF   ?= build/thrasher_ed/views/thrasher_ed_ff.spef
TOP_SPEF_TT   ?= build/thrasher_ed/views/thrasher_ed_tt.spef
BLOCK_SPEF_SS ?= build/lane_group/views/lane_group_ss.spef
BLOCK_SPEF_FF ?= build/lane_group/views/lane_group_ff.spef
BLOCK_SPEF_TT ?= build/lane_group/views/lane_group_tt.spef
endif

# Placed clocks have no tree, so flat timing on them is ideal.
CLOCK_TREE_BUILT ?= $(if $(filter 1,$(DEV)),0,1)

TIMING_ENV = FLOW_KIT=$(KIT) DEV=$(DEV) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
             TOP_NETLIST=$(TOP_NETLIST) BLOCK_NETLIST=$(BLOCK_NETLIST) \
             TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) TOP_SPEF_TT=$(TOP_SPEF_TT) \
             BLOCK_SPEF_SS=$(BLOCK_SPEF_SS) BLOCK_SPEF_FF=$(BLOCK_SPEF_FF) BLOCK_SPEF_TT=$(BLOCK_SPEF_TT)

# Development runs in the selftests, whatever DEV says
DEV_ENV    := DEV=1 TOP_SPEF_SS= TOP_SPEF_FF= TOP_SPEF_TT= BLOCK_SPEF_SS= BLOCK_SPEF_FF= BLOCK_SPEF_TT=

FLAT_RUNS  := fast:SS fast:FF slow:SS slow:FF shift:SS shift:FF
CLOCK_RUNS := fast:SS fast:FF fast:TT slow:SS slow:FF slow:TT shift:SS shift:FF shift:TT

.PHONY: flat-timing clock-report flat-timing-selftest clock-report-selftest timing-dev-netlists

# =============================================================================
# Placed netlists for development
# =============================================================================
$(TIMING)/dev/%_place.v: build/%/place.odb
	mkdir -p $(TIMING)/dev
	cp $< $(TIMING)/dev/$*_place.odb
	echo 'read_db $(TIMING)/dev/$*_place.odb; write_verilog $@' > $(TIMING)/dev/$*_place.tcl
	openroad -no_init -no_splash -threads 1 -exit $(TIMING)/dev/$*_place.tcl

$(TIMING)/dev/lane_group_cts.v: build/lane_group/cts.odb
	mkdir -p $(TIMING)/dev
	cp $< $(TIMING)/dev/lane_group_cts.odb
	echo 'read_db $(TIMING)/dev/lane_group_cts.odb; write_verilog $@' > $(TIMING)/dev/lane_group_cts.tcl
	openroad -no_init -no_splash -threads 1 -exit $(TIMING)/dev/lane_group_cts.tcl

timing-dev-netlists: $(TIMING)/dev/thrasher_ed_place.v $(TIMING)/dev/lane_group_place.v

# =============================================================================
# Runs by mode and corner
# =============================================================================
# Each run writes OUT/MODE_CORNER.csv and .log and leaves its exit code in
# .rc (0 met, 1 missed, 2 not read). The table is kept whatever the result.
# $(1) script, $(2) output folder, $(3) runs, $(4) extra environment
define timing_runs
	rm -rf $(2)
	mkdir -p $(2)
	echo $(3) | tr ' ' '\n' | tr ':' ' ' | xargs -P $(TIMING_JOBS) -L 1 sh -c \
	    'tag=$$0_$$(echo $$1 | tr A-Z a-z); \
	     env $(TIMING_ENV) $(4) MODE=$$0 CORNER=$$1 OUT_DIR=$(2) $(STA) $(1) > $(2)/$$tag.log 2>&1; \
	     echo $$? > $(2)/$$tag.rc' || true
endef

# $(1) output folder, $(2) runs, $(3) header, $(4) summary file
define timing_summary
	echo '$(3),status' > $(4)
	failed=0; \
	for run in $(2); do \
	    tag=$$(echo $$run | tr ':' '_' | tr A-Z a-z); \
	    rc=$$(cat $(1)/$$tag.rc 2>/dev/null || echo 3); \
	    case $$rc in 0) status=met ;; 1) status=missed ;; *) status=not_run ;; esac; \
	    if [ -s $(1)/$$tag.csv ]; then sed "s/$$/,$$status/" $(1)/$$tag.csv >> $(4); \
	    else echo "$$(echo $$run | tr ':' ','),$$status" >> $(4); fi; \
	    [ $$rc -eq 0 ] || { failed=1; grep -h "^flat_timing:\|^clock_report:" $(1)/$$tag.log | tail -3; }; \
	done; \
	column -t -s, $(4); \
	exit $$failed
endef

FLAT_HEADER  := mode,corner,setup_ns,hold_ns,setup_tns_ns,failing_endpoints,parasitics,clocks,scan_d_hold_ns,scan_d_failing
CLOCK_HEADER := mode,corner,clock,sinks,source,count,early_ps,late_min_ps,late_max_ps,skew_ps,insertion_target,skew_target,result
SLEW_HEADER  := mode,corner,clock_pins,worst_ps,worst_pin,worst_sink_ps,worst_sink_pin,limit,pins_over,result

# Run named in the generated table, such as CLOCK_RUN="run 21"
CLOCK_RUN ?=

flat-timing:
	$(call timing_runs,tests/flat_timing.tcl,$(TIMING)/flat,$(FLAT_RUNS),)
	$(call timing_summary,$(TIMING)/flat,$(FLAT_RUNS),$(FLAT_HEADER),$(TIMING)/flat_summary.csv)

# The slew rows and the table are written before the summary, which fails
# on any miss.
clock-report:
	$(call timing_runs,tests/clock_report.tcl,$(TIMING)/clock,$(CLOCK_RUNS),)
	echo '$(SLEW_HEADER)' > $(TIMING)/clock_slew.csv
	for run in $(CLOCK_RUNS); do \
	    tag=$$(echo $$run | tr ':' '_' | tr A-Z a-z); \
	    cat $(TIMING)/clock/$${tag}_slew.csv 2>/dev/null || echo "$$(echo $$run | tr ':' ','),not_run"; \
	done >> $(TIMING)/clock_slew.csv
	column -t -s, $(TIMING)/clock_slew.csv
	env $(TIMING_ENV) CLOCK_RUN="$(CLOCK_RUN)" tclsh tests/clock_table.tcl $(TIMING)/clock $(TIMING)/clock_report.rst $(CLOCK_RUNS)
	$(call timing_summary,$(TIMING)/clock,$(CLOCK_RUNS),$(CLOCK_HEADER),$(TIMING)/clock_summary.csv)

# =============================================================================
# Seen to fail
# =============================================================================
# Flat timing must miss with clk_a at half its period and must stop on a
# partition netlist with a cell of no library. In shift, early group data
# misses hold only on scan D pins, which pass as held by SE, and must miss
# once scan_en is left free or the kit's scan flops load D at SE = 1. The
# shift cases take the partition after its tree, as the placed one has no
# scan flops.
FLAT_CASES := $(TIMING)/flat_cases
flat_shift = env $(TIMING_ENV) $(DEV_ENV) CLOCK_TREE_BUILT=0 MODE=shift CORNER=SS OUT_DIR=$(FLAT_CASES) \
                 TOP_NETLIST=$(TIMING)/dev/thrasher_ed_place.v BLOCK_NETLIST=$(TIMING)/dev/lane_group_cts.v \
                 MODE_SDC=tests/cases/$(1).sdc $(2) \
                 $(STA) tests/flat_timing.tcl > $(FLAT_CASES)/$(3).log 2>&1; test $$? -eq $(4)

flat-timing-selftest: $(TIMING)/dev/thrasher_ed_place.v $(TIMING)/dev/lane_group_place.v \
                      $(TIMING)/dev/lane_group_cts.v
	rm -rf $(FLAT_CASES)
	mkdir -p $(FLAT_CASES)
	env $(TIMING_ENV) $(DEV_ENV) CLOCK_TREE_BUILT=0 MODE=fast CORNER=SS OUT_DIR=$(FLAT_CASES) \
	    TOP_NETLIST=$(TIMING)/dev/thrasher_ed_place.v BLOCK_NETLIST=$(TIMING)/dev/lane_group_place.v \
	    MODE_SDC=tests/cases/flat_tight_clock.sdc \
	    $(STA) tests/flat_timing.tcl > $(FLAT_CASES)/tight_clock.log 2>&1; test $$? -eq 1
	grep -q "^flat_timing: fast SS misses at" $(FLAT_CASES)/tight_clock.log
	tclsh tests/cases/flat_broken_link.tcl $(TIMING)/dev/lane_group_place.v $(FLAT_CASES)/lane_group_broken.v
	env $(TIMING_ENV) $(DEV_ENV) CLOCK_TREE_BUILT=0 MODE=fast CORNER=SS OUT_DIR=$(FLAT_CASES) \
	    TOP_NETLIST=$(TIMING)/dev/thrasher_ed_place.v BLOCK_NETLIST=$(FLAT_CASES)/lane_group_broken.v \
	    $(STA) tests/flat_timing.tcl > $(FLAT_CASES)/broken_link.log 2>&1; test $$? -eq 2
	grep -q "DFFHQNx1_ASAP7_75t_X" $(FLAT_CASES)/broken_link.log
	env $(TIMING_ENV) DEV=0 MODE=fast CORNER=SS OUT_DIR=$(FLAT_CASES) \
	    TOP_NETLIST=$(TIMING)/dev/thrasher_ed_place.v BLOCK_NETLIST=$(TIMING)/dev/lane_group_place.v \
	    TOP_SPEF_SS= BLOCK_SPEF_SS= \
	    $(STA) tests/flat_timing.tcl > $(FLAT_CASES)/no_spef.log 2>&1; test $$? -eq 2
	grep -q "a sign-off run needs" $(FLAT_CASES)/no_spef.log
	$(call flat_shift,flat_shift_early_data,,early_data,0)
	grep -Eq "^flat_timing: shift SS hold  on scan D pins held by SE +worst +-[0-9.]+ ns  failing endpoints [1-9]" \
	    $(FLAT_CASES)/early_data.log
	$(call flat_shift,flat_shift_no_scan_en,,no_scan_en,1)
	grep -Eq "^flat_timing: shift SS [0-9]+ scan D pins, 0 shown to load SI, [1-9][0-9]* with SE not at 1" \
	    $(FLAT_CASES)/no_scan_en.log
	tclsh tests/cases/flat_scan_mux_swapped.tcl $(FLOW_HOME) $(FLAT_CASES)/swapped_home
	$(call flat_shift,flat_shift_early_data,FLOW_HOME=$(FLAT_CASES)/swapped_home,mux_swapped,1)
	grep -Eq "^flat_timing: shift SS [0-9]+ scan D pins, 0 shown to load SI, 0 with SE not at 1, [1-9]" \
	    $(FLAT_CASES)/mux_swapped.log
	@echo "flat-timing-selftest: tight clock, broken link and missing SPEF each fail"
	@echo "flat-timing-selftest: shift hold on scan D pins passes held by SE, and fails with scan_en free or the scan mux swapped"

# The partition's built tree gives group clock figures that meet their
# targets, so a delay buffer on one of its leaves, or a tightened target,
# must turn that line over. The partition windows are judged on the late
# arrival, so a far lower early derate must leave them met in a window
# above the early figures, and a window narrower than the tree's own skew
# must turn them over. A clock-path slew limit in the SDC must fail, and so
# must an AXI register below the gate that axi_clk does not reach. With
# the AXI gate and a renamed divider on the core_clk root the sink counts
# must stay those of the reference in fast and shift, and with the gate on
# the clk_a pin the AXI sinks must fail in shift for want of scan_clk.
CLOCK_CASES := $(TIMING)/clock_cases
DEV_TOP     := $(TIMING)/dev/thrasher_ed_place.v
DEV_BLOCK   := $(TIMING)/dev/lane_group_cts.v
clock_line   = grep -E "^grp0_clk +group 0 registers .* $(1)$$" $(2)

# $(1) case, $(2) mode, $(3) top netlist, $(4) partition netlist, $(5) extra
# environment, $(6) test of the exit code
clock_case   = mkdir -p $(CLOCK_CASES)/$(1); \
               env $(TIMING_ENV) $(DEV_ENV) MODE=$(2) CORNER=SS OUT_DIR=$(CLOCK_CASES)/$(1) \
                   TOP_NETLIST=$(3) BLOCK_NETLIST=$(4) $(5) \
                   $(STA) tests/clock_report.tcl > $(CLOCK_CASES)/$(1).log 2>&1; test $$? $(6)

# $(1) case, $(2) mode, $(3) row: that row's sink count
clock_count  = "$$(awk -F, -v row="$(3)" '$$4 == row {print $$6}' $(CLOCK_CASES)/$(1)/$(2)_ss.csv)"

# $(1) case, $(2) awk condition: partition rows that meet it
clock_trees  = $$(awk -F, '$$4 ~ /own tree$$/ && $(2)' $(CLOCK_CASES)/$(1)/fast_ss.csv | wc -l)

clock-report-selftest: $(DEV_TOP) $(DEV_BLOCK)
	rm -rf $(CLOCK_CASES)
	mkdir -p $(CLOCK_CASES)
	tclsh tests/cases/clock_delay_buffer.tcl $(DEV_BLOCK) $(CLOCK_CASES)/lane_group_delay.v
	tclsh tests/cases/clock_axi_root.tcl $(DEV_TOP) $(CLOCK_CASES)/thrasher_ed_root.v root
	tclsh tests/cases/clock_axi_root.tcl $(DEV_TOP) $(CLOCK_CASES)/thrasher_ed_pll.v pll
	$(call clock_case,reference,fast,$(DEV_TOP),$(DEV_BLOCK),,-le 1)
	$(call clock_line,met,$(CLOCK_CASES)/reference.log)
	grep -q "^clock_report: fast SS slew .* limit none in the SDC  report$$" $(CLOCK_CASES)/reference.log
	$(call clock_case,delay_buffer,fast,$(DEV_TOP),$(CLOCK_CASES)/lane_group_delay.v,,-eq 1)
	$(call clock_line,over,$(CLOCK_CASES)/delay_buffer.log)
	$(call clock_case,tight_targets,fast,$(DEV_TOP),$(DEV_BLOCK),CLOCK_TARGETS=tests/cases/clock_targets_tight.tcl,-eq 1)
	$(call clock_line,over,$(CLOCK_CASES)/tight_targets.log)
	$(call clock_case,early_derate,fast,$(DEV_TOP),$(DEV_BLOCK),\
	    MODE_SDC=tests/cases/clock_early_derate.sdc CLOCK_TARGETS=tests/cases/clock_targets_wide_window.tcl,-le 1)
	test $(call clock_trees,early_derate,$$13 == "met" && $$7 < 50) -eq 4
	$(call clock_case,tight_window,fast,$(DEV_TOP),$(DEV_BLOCK),CLOCK_TARGETS=tests/cases/clock_targets_tight_window.tcl,-eq 1)
	test $(call clock_trees,tight_window,$$13 == "over") -eq 4
	$(call clock_case,slew_limit,fast,$(DEV_TOP),$(DEV_BLOCK),MODE_SDC=tests/cases/clock_slew_limit.sdc,-eq 1)
	grep -Eq "^clock_report: fast SS [1-9][0-9]* clock pins over their slew limit" $(CLOCK_CASES)/slew_limit.log
	$(call clock_case,axi_stopped,fast,$(DEV_TOP),$(DEV_BLOCK),MODE_SDC=tests/cases/clock_axi_stopped.sdc,-eq 2)
	grep -Eq "^flat_timing: axi_clk reaches [0-9]+ sinks and the AXI gate feeds [0-9]+: 1 below the gate alone" \
	    $(CLOCK_CASES)/axi_stopped.log
	$(call clock_case,reference_shift,shift,$(DEV_TOP),$(DEV_BLOCK),,-le 1)
	for mode in fast shift; do \
	    case=$$(test $$mode = fast && echo reference || echo reference_shift); \
	    $(call clock_case,root_$$mode,$$mode,$(CLOCK_CASES)/thrasher_ed_root.v,$(DEV_BLOCK),,-le 1) || exit 1; \
	    grep -q "^clock_report: AXI divider u_axi_clock.divider_moved_reg/CLK$$" $(CLOCK_CASES)/root_$$mode.log || exit 1; \
	    for row in "every register and macro" "AXI registers" "AXI divider"; do \
	        count=$(call clock_count,root_$$mode,$${mode},$$row); \
	        test -n "$$count" && test "$$count" = $(call clock_count,$$case,$${mode},$$row) || exit 1; \
	    done; \
	done
	$(call clock_case,pll_shift,shift,$(CLOCK_CASES)/thrasher_ed_pll.v,$(DEV_BLOCK),,-eq 1)
	grep -Eq "^clock_report: [1-9][0-9]* of the AXI registers do not carry scan_clk" $(CLOCK_CASES)/pll_shift.log
	@echo "clock-report-selftest: delay buffer and tightened targets each turn grp0_clk over"
	@echo "clock-report-selftest: partition windows stay met under a low early derate and fail when tightened"
	@echo "clock-report-selftest: a clock-path slew limit and a held AXI register clock each fail"
	@echo "clock-report-selftest: AXI gate and renamed divider on the root keep every count, and the gate on clk_a fails in shift"
