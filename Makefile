# =============================================================================
# Makefile
# Thrasher-ED implementation flow by level and stage
# =============================================================================

LEVEL    ?= lane_group
THREADS  ?= 4
RTL      ?= rtl
SDC_DIR  ?= constraints
ABSTRACT ?= final

OUT      := build/$(LEVEL)
KIT      := build/kit
SETTINGS := flow/settings/$(LEVEL).tcl
STAMP    := flow/stamp.sh
COMMON   := flow/kit.tcl flow/open.tcl flow/seq_lib.awk
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export FLOW_LEVEL   := $(LEVEL)
export FLOW_BUILD   := $(OUT)
export FLOW_KIT     := $(KIT)
export FLOW_SDC     := $(SDC_DIR)/$(LEVEL)_fast.sdc
export FLOW_THREADS := $(THREADS)
export PYTHON_EXE   ?= python3

# A mode file sources its level's common file.
SDC_FILES := $(FLOW_SDC) $(wildcard $(SDC_DIR)/$(LEVEL)_common.sdc)

# A checkpoint is its database and its constraints. Every stage also reads
# the partition's views at the top.
checkpoint = $(OUT)/$(1).odb $(OUT)/$(1).sdc $(wildcard $(OUT)/$(LEVEL)_common.sdc) $(blocks.$(LEVEL))

# -----------------------------------------------------------------------------
# Inputs by level
# -----------------------------------------------------------------------------
sources.lane_group  := $(wildcard $(RTL)/common/*.sv) $(wildcard $(RTL)/lane_group/*.sv)
sources.thrasher_ed := $(sources.lane_group) $(wildcard $(RTL)/top/*.sv)
blocks.lane_group   :=
blocks.thrasher_ed  := build/lane_group/lane_group.lef build/lane_group/lane_group_ss.lib \
                       build/lane_group/lane_group_ff.lib

.PHONY: synth floorplan pdn place scan cts hold groute route finish gds abstract kit FORCE
synth:     $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn:       $(OUT)/pdn.odb
place:     $(OUT)/place.odb
scan:      $(OUT)/scan.odb
cts:       $(OUT)/cts.odb
hold:      $(OUT)/hold.odb
groute:    $(OUT)/groute.odb
route:     $(OUT)/route.odb
finish:    $(OUT)/final.odb
gds:       $(OUT)/final.gds
abstract:  $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_tt.lib $(OUT)/$(LEVEL)_ff.lib
kit:       $(KIT)/unpacked

$(OUT) $(KIT):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Kit Liberty, run-time copies
# -----------------------------------------------------------------------------
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(KIT)/unpacked: flow/seq_lib.awk | $(KIT)
	for vt in LVT RVT SLVT; do \
	    for corner in SS TT FF; do \
	        for lib in AO_$${vt}_$${corner}_nldm_211120 OA_$${vt}_$${corner}_nldm_211120 \
	                   SIMPLE_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122; do \
	            gunzip -c $(LIB_DIR)/asap7sc7p5t_$$lib.lib.gz > $(KIT)/asap7sc7p5t_$$lib.lib; \
	        done; \
	        zcat -f $(LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib* \
	            | awk -f flow/seq_lib.awk > $(KIT)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib || exit 1; \
	    done; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(OUT)/synth.inputs.sha: FORCE | $(OUT)
	@$(STAMP) $@ synth $(SETTINGS) flow/synth.tcl flow/kit.tcl $(sources.$(LEVEL))

$(OUT)/synth.v: $(OUT)/synth.inputs.sha $(KIT)/unpacked
	FLOW_SOURCES="$(sources.$(LEVEL))" yosys -q -l $(OUT)/synth.log -c flow/synth.tcl

$(OUT)/floorplan.inputs.sha: $(OUT)/synth.v $(blocks.$(LEVEL)) FORCE
	@$(STAMP) $@ floorplan $(SETTINGS) flow/floorplan.tcl $(COMMON) $(SDC_FILES) $(OUT)/synth.v $(blocks.$(LEVEL))

$(OUT)/floorplan.odb: $(OUT)/floorplan.inputs.sha
	$(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan.tcl

$(OUT)/pdn.inputs.sha: $(OUT)/floorplan.odb FORCE
	@$(STAMP) $@ pdn $(SETTINGS) flow/pdn.tcl $(COMMON) $(call checkpoint,floorplan)

$(OUT)/pdn.odb: $(OUT)/pdn.inputs.sha
	$(OPENROAD) -log $(OUT)/pdn.log flow/pdn.tcl

$(OUT)/place.inputs.sha: $(OUT)/pdn.odb FORCE
	@$(STAMP) $@ place $(SETTINGS) flow/place.tcl $(COMMON) $(call checkpoint,pdn)

$(OUT)/place.odb: $(OUT)/place.inputs.sha
	$(OPENROAD) -log $(OUT)/place.log flow/place.tcl

# The top's chains pass through the partition's, whose lengths it reads.
scan_inputs.thrasher_ed := build/lane_group/scan_chains.json

$(OUT)/scan.inputs.sha: $(OUT)/place.odb $(scan_inputs.$(LEVEL)) FORCE
	@$(STAMP) $@ scan $(SETTINGS) flow/scan.tcl $(COMMON) $(call checkpoint,place) $(scan_inputs.$(LEVEL))

$(OUT)/scan.odb: $(OUT)/scan.inputs.sha
	$(OPENROAD) -log $(OUT)/scan.log flow/scan.tcl

$(OUT)/cts.inputs.sha: $(OUT)/scan.odb FORCE
	@$(STAMP) $@ cts $(SETTINGS) flow/cts.tcl flow/balance.tcl flow/scan_order.tcl $(COMMON) $(call checkpoint,scan)

$(OUT)/cts.odb: $(OUT)/cts.inputs.sha
	$(OPENROAD) -log $(OUT)/cts.log flow/cts.tcl

$(OUT)/hold.inputs.sha: $(OUT)/cts.odb FORCE
	@$(STAMP) $@ hold $(SETTINGS) flow/hold.tcl $(COMMON) $(call checkpoint,cts) \
	    $(foreach mode,fast slow shift,$(SDC_DIR)/$(LEVEL)_$(mode).sdc)

HOLD_PASSES = $(shell sed -n 's/^set hold(passes) *{\(.*\)}/\1/p' $(SETTINGS))

$(OUT)/hold.odb: $(OUT)/hold.inputs.sha
	rm -f $(OUT)/hold.odb.pass
	for pass in $(HOLD_PASSES); do \
	    FLOW_HOLD_PASS=$$pass FLOW_SDC_DIR=$(SDC_DIR) \
	        $(OPENROAD) -log $(OUT)/hold_$$(echo $$pass | tr : _).log flow/hold.tcl || exit 1; \
	done
	cp $(OUT)/cts.sdc $(OUT)/hold.sdc
	mv $(OUT)/hold.odb.pass $(OUT)/hold.odb

$(OUT)/groute.inputs.sha: $(OUT)/hold.odb FORCE
	@$(STAMP) $@ groute $(SETTINGS) flow/groute.tcl $(COMMON) $(call checkpoint,hold)

$(OUT)/groute.odb: $(OUT)/groute.inputs.sha
	$(OPENROAD) -log $(OUT)/groute.log flow/groute.tcl

$(OUT)/route.inputs.sha: $(OUT)/groute.odb FORCE
	@$(STAMP) $@ route $(SETTINGS) flow/route.tcl $(COMMON) $(call checkpoint,groute)

$(OUT)/route.odb: $(OUT)/route.inputs.sha
	$(OPENROAD) -log $(OUT)/route.log flow/route.tcl

$(OUT)/finish.inputs.sha: $(OUT)/route.odb FORCE
	@$(STAMP) $@ finish $(SETTINGS) flow/finish.tcl $(COMMON) $(call checkpoint,route)

# The finished database is kept as finish.* too, since the ECO rewrites
# final.* and always starts again from the routed design.
FINISH_FILES = odb def v sdc

$(OUT)/final.odb: $(OUT)/finish.inputs.sha
	$(OPENROAD) -log $(OUT)/finish.log flow/finish.tcl
	for ext in $(FINISH_FILES); do cp $(OUT)/final.$$ext $(OUT)/finish.$$ext; done

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout reads the LEFs by paths relative to the DEF, so the technology
# file is made afresh beside it. The kit's memories have no layout.
KLAYOUT_LEFS = $(KIT)/klayout_tech.lef $(shell FLOW_KIT=$(KIT) FLOW_LEVEL=$(LEVEL) tclsh flow/lefs.tcl | cut -d' ' -f2-)
GDS_INPUTS   = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) \
               $(foreach block,$(flow.blocks.$(LEVEL)),build/$(block)/final.gds)
flow.blocks.thrasher_ed := lane_group

$(OUT)/final.gds: $(OUT)/final.odb $(foreach block,$(flow.blocks.$(LEVEL)),build/$(block)/final.gds)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(OUT)/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(OUT)/final.def \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(OUT)/final.tmp.gds \
	    -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/gds.log 2>&1
	mv $(OUT)/final.tmp.gds $(OUT)/final.gds

ifneq ($(LEVEL),lane_group)
build/lane_group/final.gds: FORCE
	$(MAKE) gds LEVEL=lane_group
endif

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# On the finished database, timed by the parasitics of a sign-off run on it:
# slew repair and threshold swaps (SS), hold cells in each rate and test
# mode (FF), then one new route and a new GDS. Each session loads one corner.
# The ECO starts from the routed design (finish.*) on every run, so that a
# second run does not add to the first.
ECO_SPEF      ?= build/signoff/$(LEVEL)/parasitics/SS.spef
ECO_SPEF_HOLD ?= $(dir $(ECO_SPEF))FF.spef
ECO_HOLD_MODES = $(shell sed -n 's/^set eco(hold_modes) *{\(.*\)}/\1/p' $(SETTINGS))
.PHONY: eco eco-base
eco-base:
	test -f $(OUT)/finish.odb
	for ext in $(FINISH_FILES); do cp $(OUT)/finish.$$ext $(OUT)/final.$$ext; done
	rm -f $(OUT)/final.gds $(OUT)/eco_cells.txt $(OUT)/eco_nets.txt $(OUT)/eco_parasitics.spef \
	    $(OUT)/eco_incremental_cells.txt $(OUT)/eco_incremental_nets.txt $(OUT)/eco_incremental_parasitics.spef

# One pass: $(1) log stem, $(2) environment of every session, $(3) more
# environment of the hold sessions
define eco_pass
	$(2) FLOW_ECO_SPEF=$(ECO_SPEF) $(OPENROAD) -log $(OUT)/$(1).log flow/eco.tcl
	for mode in $(ECO_HOLD_MODES); do \
	    $(2) $(3) FLOW_ECO_MODE=$$mode FLOW_SDC_DIR=$(SDC_DIR) FLOW_ECO_SPEF_HOLD=$(ECO_SPEF_HOLD) \
	        $(OPENROAD) -log $(OUT)/$(1)_hold_$$mode.log flow/eco_hold.tcl || exit 1; \
	done
	$(2) $(OPENROAD) -log $(OUT)/$(1)_route.log flow/eco_route.tcl
	rm -f $(OUT)/final.gds
	$(MAKE) gds LEVEL=$(LEVEL)
endef

eco: $(ECO_SPEF) $(ECO_SPEF_HOLD) eco-base
	$(call eco_pass,eco)

# The incremental pass repairs what the sign-off run on the ECO's routed
# database still finds, with that run's parasitics, and routes only the
# nets that it changes.
.PHONY: eco-incremental
eco-incremental: $(ECO_SPEF) $(ECO_SPEF_HOLD)
	test -f $(OUT)/final.odb
	rm -f $(OUT)/final.gds $(OUT)/eco_incremental_cells.txt $(OUT)/eco_incremental_nets.txt \
	    $(OUT)/eco_incremental_parasitics.spef
	$(call eco_pass,eco_incremental,FLOW_ECO_INCREMENTAL=1,FLOW_ECO_TIMING=$(dir $(ECO_SPEF))../timing)

# -----------------------------------------------------------------------------
# Partition abstract for the top
# -----------------------------------------------------------------------------
$(OUT)/abstract.inputs.sha: $(OUT)/$(ABSTRACT).odb FORCE
	@$(STAMP) $@ abstract $(SETTINGS) flow/abstract.tcl $(COMMON) $(call checkpoint,$(ABSTRACT))

# Each corner's model is written in a session of its own, since with both
# loaded the fast model gets the slow clock-to-output.
$(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_ss.lib &: $(OUT)/abstract.inputs.sha
	FLOW_STAGE=$(ABSTRACT) FLOW_CORNER=SS $(OPENROAD) -log $(OUT)/abstract_ss.log flow/abstract.tcl

$(OUT)/$(LEVEL)_tt.lib: $(OUT)/abstract.inputs.sha
	FLOW_STAGE=$(ABSTRACT) FLOW_CORNER=TT $(OPENROAD) -log $(OUT)/abstract_tt.log flow/abstract.tcl

$(OUT)/$(LEVEL)_ff.lib: $(OUT)/abstract.inputs.sha
	FLOW_STAGE=$(ABSTRACT) FLOW_CORNER=FF $(OPENROAD) -log $(OUT)/abstract_ff.log flow/abstract.tcl

ifneq ($(LEVEL),lane_group)
build/lane_group/lane_group.lef build/lane_group/lane_group_ss.lib build/lane_group/lane_group_tt.lib \
build/lane_group/lane_group_ff.lib &: FORCE
	$(MAKE) abstract LEVEL=lane_group
endif

# Targets of the project's own checks and views
include $(sort $(wildcard mk/*.mk))

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------
.PHONY: check-placed check-floorplan check-selftest bench covers early formal ci
CHECK_STAGE ?= place

# The stage's own constraints first, then every mode's
CHECK_MODES ?= fast slow shift
check-placed: $(OUT)/$(CHECK_STAGE).odb
	status=0; \
	for mode in stage $(CHECK_MODES); do \
	    CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$${mode#stage} FLOW_SDC_DIR=$(SDC_DIR) \
	        openroad -no_init -no_splash -exit tests/check_placed.tcl || status=1; \
	done; \
	exit $$status

check-floorplan: $(OUT)/$(CHECK_STAGE).odb
	LEVEL=$(LEVEL) ODB=$(OUT)/$(CHECK_STAGE).odb SETTINGS=$(SETTINGS) \
	    openroad -no_init -no_splash -exit tests/check_floorplan.tcl

# Each check must fail on a damaged copy of the placed level. The false path
# leaves the reset synchronizer's first stage unconstrained.
FAULTS := build/$(LEVEL)_faults
fault_port.lane_group  := grp_rst_n
fault_port.thrasher_ed := core_rst_n
check-selftest: $(OUT)/place.odb
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	cp $(OUT)/place.sdc $(wildcard $(OUT)/$(LEVEL)_common.sdc) $(FAULTS)/
	echo 'set_false_path -from [get_ports no_such_port]' >> $(FAULTS)/place.sdc
	echo 'set_false_path -from [get_ports $(fault_port.$(LEVEL))]' >> $(FAULTS)/place.sdc
	ODB=$(OUT)/place.odb ODB_BAD=$(FAULTS)/place.odb \
	    openroad -no_init -no_splash -exit tests/cases/placed_faults.tcl > $(FAULTS)/damage.log 2>&1
	FLOW_BUILD=$(FAULTS) openroad -no_init -no_splash -exit tests/check_placed.tcl \
	    > $(FAULTS)/check_placed.log 2>&1; test $$? -ne 0
	grep -q "not found" $(FAULTS)/check_placed.log
	grep -q "unconstrained endpoint" $(FAULTS)/check_placed.log
	grep -q "is not on a POWER net" $(FAULTS)/check_placed.log
	ODB=$(OUT)/place.odb ODB_BAD=$(FAULTS)/floorplan.odb \
	    openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl >> $(FAULTS)/damage.log 2>&1
	LEVEL=$(LEVEL) ODB=$(FAULTS)/floorplan.odb SETTINGS=$(SETTINGS) \
	    openroad -no_init -no_splash -exit tests/check_floorplan.tcl > $(FAULTS)/check_floorplan.log 2>&1; \
	    test $$? -ne 0
	grep -q "out of the south edge order" $(FAULTS)/check_floorplan.log
	@echo "check-selftest: both checks fail on the damaged copy of $(LEVEL)"

# Sign-off groups that need only the sources, one output folder per level
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS   ?= 12
bench:
	signoff run signoff/lane_group.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/bench_lane_group
	signoff run signoff/thrasher_ed.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/bench_thrasher_ed

# Constraints of every level before routing: the partition on its placed
# database, the top on its netlist
early: build/lane_group/place.odb build/thrasher_ed/synth.v
	signoff run signoff/lane_group.toml --early build/lane_group/place.odb -j $(THREADS) \
	    --out build/signoff/early_lane_group
	signoff run signoff/thrasher_ed.toml --early build/thrasher_ed/synth.v -j $(THREADS) \
	    --out build/signoff/early_thrasher_ed

formal:
	sby -f -j 2 --prefix build/formal/count_bank formal/count_bank.sby prove cover

# Every RTL cover hit by the bench, misses listed in signoff/pending
covers:
	JOBS=$(THREADS) python3 tests/check_covers.py

ci:
	$(MAKE) bench
	$(MAKE) covers
	$(MAKE) place check-placed check-floorplan check-selftest LEVEL=lane_group
	$(MAKE) exception-scope exception-scope-selftest LEVEL=lane_group SCOPE_STAGE=place
	$(MAKE) synth LEVEL=thrasher_ed
	$(MAKE) early

# -----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# -----------------------------------------------------------------------------
# Each level is built to GDS and judged whole, the partition first, since
# the top's levels check reads the partition's run. The project's own
# scripts then run on the final databases, all of them even where one fails.
SIGNOFF_THREADS ?= 6
# The final run of each level, such as SIGNOFF_FLAGS=--record for a run that
# writes its figures to runs/signoff.csv
SIGNOFF_FLAGS   ?=
PROJECT_CHECKS  := four-state targets flat-timing clock-report scan-shift-lane_group scan-shift-thrasher_ed \
                   views-sdc-lane_group views-sdc-thrasher_ed exception-scope-lane_group \
                   exception-scope-thrasher_ed repeat-check stage-hashes
.PHONY: signoff signoff-lane_group signoff-thrasher_ed project-checks scan-shift-lane_group \
        scan-shift-thrasher_ed views-sdc-lane_group views-sdc-thrasher_ed exception-scope-lane_group \
        exception-scope-thrasher_ed
signoff:
	status=0; \
	$(MAKE) signoff-lane_group signoff-thrasher_ed || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

signoff-lane_group:
	$(MAKE) gds abstract views LEVEL=lane_group THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/lane_group.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/lane_group

signoff-thrasher_ed:
	$(MAKE) finish LEVEL=thrasher_ed THREADS=$(SIGNOFF_THREADS)
	$(MAKE) eco-base LEVEL=thrasher_ed
	$(MAKE) gds LEVEL=thrasher_ed THREADS=$(SIGNOFF_THREADS)
	@# Extracted parasitics time each ECO pass, and the last run gives the verdict.
	-signoff run signoff/thrasher_ed.toml --only parasitics,slack -j $(SIGNOFF_THREADS) \
	    --out build/signoff/thrasher_ed_pre_eco
	status=0; \
	$(MAKE) eco LEVEL=thrasher_ed THREADS=$(SIGNOFF_THREADS) \
	    ECO_SPEF=build/signoff/thrasher_ed_pre_eco/parasitics/SS.spef || status=1; \
	signoff run signoff/thrasher_ed.toml --only parasitics,slack,electrical -j $(SIGNOFF_THREADS) \
	    --out build/signoff/thrasher_ed_eco; \
	$(MAKE) eco-incremental views LEVEL=thrasher_ed THREADS=$(SIGNOFF_THREADS) \
	    ECO_SPEF=build/signoff/thrasher_ed_eco/parasitics/SS.spef || status=1; \
	signoff run signoff/thrasher_ed.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/thrasher_ed || status=1; \
	exit $$status

project-checks: $(PROJECT_CHECKS)

scan-shift-lane_group:
	$(MAKE) scan-shift LEVEL=lane_group NETLIST=build/lane_group/final.v

scan-shift-thrasher_ed:
	$(MAKE) scan-shift LEVEL=thrasher_ed NETLIST=build/thrasher_ed/final.v \
	    PARTITION_NETLIST=build/lane_group/final.v

views-sdc-lane_group:
	$(MAKE) views-sdc LEVEL=lane_group

views-sdc-thrasher_ed:
	$(MAKE) views-sdc LEVEL=thrasher_ed

exception-scope-lane_group:
	$(MAKE) exception-scope LEVEL=lane_group

exception-scope-thrasher_ed:
	$(MAKE) exception-scope LEVEL=thrasher_ed

# Small picture of the finished top for the README, generated from its DEF
.PHONY: picture
picture:
	mkdir -p doc/images
	RENDER_WIDTH=720 RENDER_HEIGHT=340 $(PYTHON_EXE) flow/render.py build/thrasher_ed/final.def \
	    doc/images/thrasher_ed_final.png $$(FLOW_KIT=$(KIT) FLOW_LEVEL=thrasher_ed tclsh flow/lefs.tcl)
