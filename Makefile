# =============================================================================
# Makefile
# Thrasher-ED implementation flow by level and stage
# =============================================================================

LEVEL    ?= lane_group
THREADS  ?= 4
RTL      ?= rtl
SDC_DIR  ?= constraints
ABSTRACT ?= cts

OUT      := build/$(LEVEL)
KIT      := build/kit
SETTINGS := flow/settings/$(LEVEL).tcl
STAMP    := flow/stamp.sh
COMMON   := flow/kit.tcl flow/open.tcl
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

.PHONY: synth floorplan pdn place cts route finish abstract kit FORCE
synth:     $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn:       $(OUT)/pdn.odb
place:     $(OUT)/place.odb
cts:       $(OUT)/cts.odb
route:     $(OUT)/route.odb
finish:    $(OUT)/final.odb
abstract:  $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_ff.lib
kit:       $(KIT)/unpacked

$(OUT) $(KIT):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Kit Liberty, run-time copies
# -----------------------------------------------------------------------------
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(KIT)/unpacked: | $(KIT)
	for vt in LVT RVT SLVT; do \
	    for corner in SS TT FF; do \
	        for lib in AO_$${vt}_$${corner}_nldm_211120 OA_$${vt}_$${corner}_nldm_211120 \
	                   SIMPLE_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122; do \
	            gunzip -c $(LIB_DIR)/asap7sc7p5t_$$lib.lib.gz > $(KIT)/asap7sc7p5t_$$lib.lib; \
	        done; \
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

$(OUT)/cts.inputs.sha: $(OUT)/place.odb FORCE
	@$(STAMP) $@ cts $(SETTINGS) flow/cts.tcl $(COMMON) $(call checkpoint,place)

$(OUT)/cts.odb: $(OUT)/cts.inputs.sha
	$(OPENROAD) -log $(OUT)/cts.log flow/cts.tcl

$(OUT)/route.inputs.sha: $(OUT)/cts.odb FORCE
	@$(STAMP) $@ route $(SETTINGS) flow/route.tcl $(COMMON) $(call checkpoint,cts)

$(OUT)/route.odb: $(OUT)/route.inputs.sha
	$(OPENROAD) -log $(OUT)/route.log flow/route.tcl

$(OUT)/finish.inputs.sha: $(OUT)/route.odb FORCE
	@$(STAMP) $@ finish $(SETTINGS) flow/finish.tcl $(COMMON) $(call checkpoint,route)

$(OUT)/final.odb: $(OUT)/finish.inputs.sha
	$(OPENROAD) -log $(OUT)/finish.log flow/finish.tcl

# -----------------------------------------------------------------------------
# Partition abstract for the top
# -----------------------------------------------------------------------------
$(OUT)/abstract.inputs.sha: $(OUT)/$(ABSTRACT).odb FORCE
	@$(STAMP) $@ abstract $(SETTINGS) flow/abstract.tcl $(COMMON) $(call checkpoint,$(ABSTRACT))

# Each corner's model is written in a session of its own, since with both
# loaded the fast model gets the slow clock-to-output.
$(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_ss.lib &: $(OUT)/abstract.inputs.sha
	FLOW_STAGE=$(ABSTRACT) FLOW_CORNER=SS $(OPENROAD) -log $(OUT)/abstract_ss.log flow/abstract.tcl

$(OUT)/$(LEVEL)_ff.lib: $(OUT)/abstract.inputs.sha
	FLOW_STAGE=$(ABSTRACT) FLOW_CORNER=FF $(OPENROAD) -log $(OUT)/abstract_ff.log flow/abstract.tcl

ifneq ($(LEVEL),lane_group)
build/lane_group/lane_group.lef build/lane_group/lane_group_ss.lib build/lane_group/lane_group_ff.lib &: FORCE
	$(MAKE) abstract LEVEL=lane_group
endif
