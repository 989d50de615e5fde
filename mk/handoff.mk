# =============================================================================
# handoff.mk
# Hand-off folder of both levels and its timing in place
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
