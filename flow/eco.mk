# ------------------------------------------------------------------
# eco.mk  Timing ECO round of the 90 MHz revision
# ------------------------------------------------------------------

include tools/eco.mk

.PHONY: eco eco-gds eco-eq eco-signoff eco-signoff-base eco-report eco-check-grid check-grid-selftest eco-touched-selftest

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

ECO_DIR    := $(BUILD)/eco
ECO_PERIOD := 11.111
ECO_CONFIG := signoff/$(LEVEL)_eco.toml

# Share of the base's instances that all rounds together may touch
ECO_TOUCH_LIMIT_PCT := 5

# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

# Each round starts from the layout and extraction of the one before it,
# round 1 from the routed base, and keeps its results in a folder of its
# own. A round runs flow/eco.tcl unless ECO_SCRIPT_<round> names another.
# The last round is the revision: its DEF, netlist and parasitics are
# copied to the ECO folder, where the GDS, the equivalence check and the
# sign-off read them.
ECO_ROUNDS ?= 1

eco_previous   = $(if $(filter 1,$(1)),$(FINAL_DIR)/final,$(ECO_DIR)/round$(call eco_minus_one,$(1))/eco)
eco_prev_spef  = $(if $(filter 1,$(1)),$(FINAL_DIR)/final,$(ECO_DIR)/round$(call eco_minus_one,$(1))/eco)
eco_minus_one  = $(word $(1),0 1 2 3 4 5 6 7 8)
eco_script     = $(or $(ECO_SCRIPT_$(1)),flow/eco.tcl)

define ECO_ROUND
$(ECO_DIR)/round$(1)/inputs.sha256: FORCE $(call eco_previous,$(1)).odb
	@python3 scripts/stamp.py $$@ $(call eco_previous,$(1)).odb $(call eco_prev_spef,$(1))_slow.spef \
	    $(call eco_prev_spef,$(1))_fast.spef $(FUNC_SDC) $(call eco_script,$(1)) $(ROUTE_FILES) $(FAST_LIB) \
	    -- ECO_PERIOD=$(ECO_PERIOD) ROUND=$(1)

$(ECO_DIR)/round$(1)/eco.odb: $(ECO_DIR)/round$(1)/inputs.sha256
	$$(CORNER_ENV) $$(RC_RULES_ENV) INPUT_DB=$(call eco_previous,$(1)).odb CLK_CORE_PERIOD=$(ECO_PERIOD) \
	    SPEF_SLOW=$(call eco_prev_spef,$(1))_slow.spef SPEF_FAST=$(call eco_prev_spef,$(1))_fast.spef ECO_ROUND=$(1) \
	    $$(LAYOUT_ROUTE) $(call eco_script,$(1)) 2>&1 | tee $$(@D)/eco.log

# The round's own count against the layout before it, then the running
# count of all rounds against the base, which fails above the limit.
$(ECO_DIR)/round$(1)/touched.txt: $(ECO_DIR)/round$(1)/eco.odb scripts/eco_touched.py
	{ echo "Round $(1) against the layout before it"; \
	  python3 scripts/eco_touched.py --base $(call eco_previous,$(1)).def --eco $(ECO_DIR)/round$(1)/eco.def \
	      --limit-pct 100 --list $$(@D)/touched_round.tsv && \
	  echo && echo "Rounds 1 to $(1) against the base" && \
	  python3 scripts/eco_touched.py --base $(FINAL_DIR)/final.def --eco $(ECO_DIR)/round$(1)/eco.def \
	      --limit-pct $(ECO_TOUCH_LIMIT_PCT) --list $$(@D)/touched_cells.tsv; } 2>&1 | tee $$@.part
	mv $$@.part $$@
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call ECO_ROUND,$(round))))

ECO_LAST := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))

eco: $(ECO_DIR)/eco.odb $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/touched.txt)

$(ECO_DIR)/eco.odb: $(ECO_LAST)/eco.odb $(ECO_LAST)/touched.txt
	for file in eco.odb eco.def eco.v eco_slow.spef eco_typical.spef eco_fast.spef before.txt after.txt; do \
	    cp $(ECO_LAST)/$$file $(ECO_DIR)/$$file.part && mv $(ECO_DIR)/$$file.part $(ECO_DIR)/$$file; \
	done
	cp $(ECO_LAST)/touched.txt $(ECO_DIR)/touched.txt

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

eco-gds: $(ECO_DIR)/eco.gds

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb flow/gds.py $(KLAYOUT_TECH)
	KLAYOUT_TECH=$(KLAYOUT_TECH) LEF_FILES='$(LAYOUT_LEFS)' CELL_GDS_FILES='$(CELL_GDS) $(SRAM_GDS)' \
	    DEF_FILE=$(ECO_DIR)/eco.def GDS_FILE=$@.part DESIGN=$(DESIGN) \
	    python3 flow/gds.py 2>&1 | tee $(@D)/gds.log
	mv $@.part $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The revision's views at 11.111 ns, made as the base's are (flow.mk)
$(eval $(call VIEWS,eco-views,$(ECO_DIR),eco,$(ECO_PERIOD)))

# ------------------------------------------------------------------
# Equivalence with the frozen base
# ------------------------------------------------------------------

# The ECO netlist is compared with the base's routed netlist, register by
# register, in every mode. The checker runs in the real folder, with its
# inputs one level below it.
ECO_EQ_DIR := $(ECO_DIR)/eq

eco-eq: $(ECO_EQ_DIR)/eq.log

$(ECO_EQ_DIR)/eq.log: EQ_DIR := $(ECO_EQ_DIR)
$(ECO_EQ_DIR)/eq.log: EQ_JOB_TEMPLATE := $(ECO_EQ_JOB_TEMPLATE)
$(ECO_EQ_DIR)/eq.log: $(ECO_DIR)/eco.odb $(FINAL_DIR)/final.odb $(ECO_EQ_JOB_TEMPLATE)
	rm -rf $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	cp $(FINAL_DIR)/final.v $(EQ_DIR)/in/base.v
	cp $(ECO_DIR)/eco.v $(EQ_DIR)/in/eco.v
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	($(EQUIVALENCE_CHECK)) 2>&1 | tee $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Every check by default. ECO_CHECKS=frozen,slack (say) runs some of them.
ECO_CHECKS ?=
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -D build=$(BUILD) -j $(THREADS)

eco-signoff: $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.gds
	$(ECO_SIGNOFF) $(if $(ECO_CHECKS),--only $(ECO_CHECKS)) --out $(ECO_DIR)/signoff 2>&1 | tee $(ECO_DIR)/signoff.log

# The base layout at the revision's period gives the figures before the
# round. The frozen check has nothing to compare there.
ECO_BASE_CHECKS ?= slack,electrical,clocks

eco-signoff-base: $(FINAL_DIR)/final.odb
	mkdir -p $(ECO_DIR)
	$(ECO_SIGNOFF) -D layout=final/final --only $(ECO_BASE_CHECKS) --out $(ECO_DIR)/signoff_base 2>&1 \
	    | tee $(ECO_DIR)/signoff_base.log

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

eco-report: eco
	@for round in $(ECO_ROUNDS); do cat $(ECO_DIR)/round$$round/touched.txt $(ECO_DIR)/round$$round/before.txt $(ECO_DIR)/round$$round/after.txt; done

# ------------------------------------------------------------------
# Grid and macros against the base
# ------------------------------------------------------------------

# Sign-off's frozen layers cannot hold met1 and met4, which signal wires
# share with the rails and straps, nor the macros' places: this check
# compares them between the base and the revision.
eco-check-grid: $(ECO_DIR)/check_grid.txt

$(ECO_DIR)/check_grid.txt: $(ECO_DIR)/eco.odb $(FINAL_DIR)/final.odb scripts/check_grid_macros.py
	python3 scripts/check_grid_macros.py --base $(FINAL_DIR)/final.def --revision $(ECO_DIR)/eco.def \
	    2>&1 | tee $@.part
	mv $@.part $@

# The check is seen to fail on a DEF with one macro moved and on one with
# a strap cut, both made from the placed layout.
GRID_TEST_DIR := $(BUILD)/grid_check

check-grid-selftest: $(GRID_TEST_DIR)/selftest.txt

$(GRID_TEST_DIR)/selftest.txt: $(PLACED_DEF) scripts/check_grid_macros.py tests/grid_check/bad_defs.py
	python3 tests/grid_check/bad_defs.py $(PLACED_DEF) $(GRID_TEST_DIR)
	python3 scripts/check_grid_macros.py --base $(PLACED_DEF) --revision $(PLACED_DEF) > $(GRID_TEST_DIR)/same.log
	for bad in macro_moved strap_cut; do \
	    if python3 scripts/check_grid_macros.py --base $(PLACED_DEF) --revision $(GRID_TEST_DIR)/$$bad.def \
	        > $(GRID_TEST_DIR)/$$bad.log; then echo "$$bad: the check passed a broken layout"; exit 1; fi; \
	    echo "$$bad: $$(tail -n 1 $(GRID_TEST_DIR)/$$bad.log)"; \
	done | tee $@.part
	echo "same layout: $$(tail -n 1 $(GRID_TEST_DIR)/same.log)" | tee -a $@.part
	mv $@.part $@

# The instance count is seen to fail on a copy of the placed DEF with every
# 16th standard cell moved by one site (about 6% of the instances).
eco-touched-selftest: $(GRID_TEST_DIR)/touched_selftest.txt

$(GRID_TEST_DIR)/touched_selftest.txt: $(PLACED_DEF) scripts/eco_touched.py tests/eco_touched/moved_def.py
	mkdir -p $(@D)
	python3 tests/eco_touched/moved_def.py $(PLACED_DEF) $(GRID_TEST_DIR)/moved.def 16
	if python3 scripts/eco_touched.py --base $(PLACED_DEF) --eco $(GRID_TEST_DIR)/moved.def \
	    --limit-pct $(ECO_TOUCH_LIMIT_PCT) > $(GRID_TEST_DIR)/moved.log; then \
	    echo "moved: the count passed a layout with 6% of its cells moved"; exit 1; fi
	python3 scripts/eco_touched.py --base $(PLACED_DEF) --eco $(PLACED_DEF) \
	    --limit-pct $(ECO_TOUCH_LIMIT_PCT) > $(GRID_TEST_DIR)/unmoved.log
	{ echo "moved: $$(tail -n 1 $(GRID_TEST_DIR)/moved.log)"; \
	  echo "same layout: $$(tail -n 1 $(GRID_TEST_DIR)/unmoved.log)"; } | tee $@.part
	mv $@.part $@
