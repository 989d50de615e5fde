# =============================================================================
# power.mk
# Bump feed points and the IR checks of the top
# =============================================================================

POWER_DIR   := build/power
TOP_PDN     := build/thrasher_ed/pdn.odb
BUMP_POINTS := signoff/thrasher_ed.power.toml
IR_LIMITS   := signoff/thrasher_ed.limits.toml
IR_CHECK    := openroad -no_init -no_splash -threads $(THREADS) -exit tests/check_ir_floorplan.tcl

.PHONY: bumps ir-floorplan ir-floorplan-selftest ir-final ir-final-selftest ir-map

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# Run after every change of the top's M9 straps, and commit the result.
bumps: $(TOP_PDN)
	openroad -python -no_splash -exit flow/bumps.py $(TOP_PDN) $(BUMP_POINTS)

# -----------------------------------------------------------------------------
# Early IR check on the floorplan
# -----------------------------------------------------------------------------
$(POWER_DIR)/pdn.odb: $(TOP_PDN)
	mkdir -p $(POWER_DIR)
	cp $< $@

ir-floorplan: $(POWER_DIR)/pdn.odb
	ODB=$< SOURCES=$(BUMP_POINTS) LIMITS=$(IR_LIMITS) OUT_DIR=$(POWER_DIR) \
	    $(IR_CHECK) > $(POWER_DIR)/ir_floorplan.log 2>&1; \
	    status=$$?; grep '^check_ir_floorplan:' $(POWER_DIR)/ir_floorplan.log; exit $$status

# The check must fail with one bump in ten, and with a point on the wrong rail.
ir-floorplan-selftest: $(POWER_DIR)/pdn.odb
	rm -rf $(POWER_DIR)/sparse $(POWER_DIR)/wrong_rail
	mkdir -p $(POWER_DIR)/sparse $(POWER_DIR)/wrong_rail
	awk -f tests/cases/ir_sparse_bumps.awk $(BUMP_POINTS) > $(POWER_DIR)/sparse/sources.toml
	ODB=$< SOURCES=$(POWER_DIR)/sparse/sources.toml LIMITS=$(IR_LIMITS) OUT_DIR=$(POWER_DIR)/sparse \
	    $(IR_CHECK) > $(POWER_DIR)/sparse/check.log 2>&1; test $$? -ne 0
	grep -q "drops more than" $(POWER_DIR)/sparse/check.log
	awk -f tests/cases/ir_wrong_rail.awk $(BUMP_POINTS) > $(POWER_DIR)/wrong_rail/sources.toml
	ODB=$< SOURCES=$(POWER_DIR)/wrong_rail/sources.toml LIMITS=$(IR_LIMITS) OUT_DIR=$(POWER_DIR)/wrong_rail \
	    $(IR_CHECK) > $(POWER_DIR)/wrong_rail/check.log 2>&1; test $$? -ne 0
	grep -q "lie on no wire of VDD" $(POWER_DIR)/wrong_rail/check.log
	grep '^check_ir_floorplan: V' $(POWER_DIR)/sparse/check.log
	@echo "ir-floorplan-selftest: the check fails on both damaged inputs"

# -----------------------------------------------------------------------------
# IR check on the routed top
# -----------------------------------------------------------------------------
# MACRO_POWER=spec gives each memory its macro_mw alone, and liberty adds
# macro_mw to the memory's Liberty power, as sign-off does.
IR_FINAL_DIR := build/ir_final
IR_FINAL_ODB ?= build/thrasher_ed/final.odb
IR_POWERS    ?= build/signoff/thrasher_ed/power/instances.tsv
IR_PARTITION ?= build/signoff/lane_group/report.json
MACRO_POWER  ?= spec
IR_FINAL     := openroad -no_init -no_splash -threads $(THREADS) -exit tests/check_ir_final.tcl
IR_FINAL_ENV := SOURCES=$(BUMP_POINTS) LIMITS=$(IR_LIMITS) PARTITION_REPORT=$(IR_PARTITION)

# The check reads a copy, so that a stage running meanwhile cannot change the
# database under it.
ir-final:
	rm -rf $(IR_FINAL_DIR)/$(MACRO_POWER)
	mkdir -p $(IR_FINAL_DIR)/$(MACRO_POWER)
	cp $(IR_FINAL_ODB) $(IR_FINAL_DIR)/$(MACRO_POWER)/final.odb
	$(IR_FINAL_ENV) ODB=$(IR_FINAL_DIR)/$(MACRO_POWER)/final.odb POWERS=$(IR_POWERS) \
	    MACRO_POWER=$(MACRO_POWER) OUT_DIR=$(IR_FINAL_DIR)/$(MACRO_POWER) \
	    $(IR_FINAL) > $(IR_FINAL_DIR)/$(MACRO_POWER)/ir_final.log 2>&1; \
	    status=$$?; grep '^check_ir_final:' $(IR_FINAL_DIR)/$(MACRO_POWER)/ir_final.log; exit $$status

# The check must fail with one bump in ten, with a power row missing or cut
# short, without its power file, and with a cut missing from the kit's
# resistances.
IR_FINAL_CASES := $(IR_FINAL_DIR)/selftest
# $(1) case, $(2) power file, $(3) feed points, $(4) more settings
ir_final_case   = mkdir -p $(IR_FINAL_CASES)/$(1); \
	$(4) ODB=$(IR_FINAL_CASES)/final.odb POWERS=$(2) SOURCES=$(3) LIMITS=$(IR_LIMITS) \
	    PARTITION_REPORT=$(IR_PARTITION) MACRO_POWER=spec OUT_DIR=$(IR_FINAL_CASES)/$(1) \
	    $(IR_FINAL) > $(IR_FINAL_CASES)/$(1)/check.log 2>&1; test $$? -ne 0

ir-final-selftest:
	rm -rf $(IR_FINAL_CASES)
	mkdir -p $(IR_FINAL_CASES)
	cp $(IR_FINAL_ODB) $(IR_FINAL_CASES)/final.odb
	awk -f tests/cases/ir_sparse_bumps.awk $(BUMP_POINTS) > $(IR_FINAL_CASES)/sparse.toml
	$(call ir_final_case,sparse,$(IR_POWERS),$(IR_FINAL_CASES)/sparse.toml)
	grep -q "drops more than .* on 2 rails" $(IR_FINAL_CASES)/sparse/check.log
	awk -f tests/cases/ir_missing_power_row.awk $(IR_POWERS) > $(IR_FINAL_CASES)/missing_row.tsv
	$(call ir_final_case,missing_row,$(IR_FINAL_CASES)/missing_row.tsv,$(BUMP_POINTS))
	grep -q "has no power row" $(IR_FINAL_CASES)/missing_row/check.log
	awk -f tests/cases/ir_short_power_row.awk $(IR_POWERS) > $(IR_FINAL_CASES)/short_row.tsv
	$(call ir_final_case,short_row,$(IR_FINAL_CASES)/short_row.tsv,$(BUMP_POINTS))
	grep -q "unread line in" $(IR_FINAL_CASES)/short_row/check.log
	$(call ir_final_case,no_powers,$(IR_FINAL_CASES)/no_such.tsv,$(BUMP_POINTS))
	grep -q "cannot read $(IR_FINAL_CASES)/no_such.tsv" $(IR_FINAL_CASES)/no_powers/check.log
	mkdir -p $(IR_FINAL_CASES)/kit/platforms/asap7
	awk -f tests/cases/ir_missing_via_rc.awk $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    > $(IR_FINAL_CASES)/kit/platforms/asap7/setRC.tcl
	$(call ir_final_case,missing_via,$(IR_POWERS),$(BUMP_POINTS),FLOW_HOME=$(IR_FINAL_CASES)/kit)
	grep -q "no resistance for V4 in" $(IR_FINAL_CASES)/missing_via/check.log
	grep '^check_ir_final: V' $(IR_FINAL_CASES)/sparse/check.log
	@echo "ir-final-selftest: the check fails on every damaged input"

# -----------------------------------------------------------------------------
# Map of the sign-off run's drop
# -----------------------------------------------------------------------------
# Drawn from the instance voltages and branch currents of the last sign-off
# run, as it counts the memories. Commit the picture with the record of the
# run that it shows.
IR_MAP_RUN ?= build/signoff/thrasher_ed
IR_MAP     ?= doc/images/thrasher_ed_ir_signoff.png

ir-map:
	openroad -python -no_splash -threads 1 -exit flow/ir_map.py $(IR_MAP_RUN) $(IR_MAP)
