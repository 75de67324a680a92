# ------------------------------------------------------------------
# eco.mk  Timing ECO round of the 90 MHz revision
# ------------------------------------------------------------------

include tools/eco.mk

.PHONY: eco eco-gds eco-eq eco-signoff eco-signoff-base eco-report

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

ECO_DIR    := $(BUILD)/eco
ECO_PERIOD := 11.111
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

# The round times the base with its own extracted parasitics. Sign-off's
# parasitics/CORNER.spef can be given instead.
ECO_SPEF_SLOW ?= $(FINAL_DIR)/final_slow.spef
ECO_SPEF_FAST ?= $(FINAL_DIR)/final_fast.spef

# Share of the base's instances that all rounds together may touch
ECO_TOUCH_LIMIT_PCT := 5

# ------------------------------------------------------------------
# Round
# ------------------------------------------------------------------

eco: $(ECO_DIR)/eco.odb $(ECO_DIR)/touched.txt

$(ECO_DIR)/inputs.sha256: FORCE $(FINAL_DIR)/final.odb
	@python3 scripts/stamp.py $@ $(FINAL_DIR)/final.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(FUNC_SDC) \
	    flow/eco.tcl $(ROUTE_FILES) $(FAST_LIB) -- ECO_PERIOD=$(ECO_PERIOD)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	$(CORNER_ENV) $(RC_RULES_ENV) INPUT_DB=$(FINAL_DIR)/final.odb CLK_CORE_PERIOD=$(ECO_PERIOD) \
	    SPEF_SLOW=$(ECO_SPEF_SLOW) SPEF_FAST=$(ECO_SPEF_FAST) \
	    $(LAYOUT_ROUTE) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# Fails when the round touches more than the limit
$(ECO_DIR)/touched.txt: $(ECO_DIR)/eco.odb scripts/eco_touched.py
	python3 scripts/eco_touched.py --base $(FINAL_DIR)/final.def --eco $(ECO_DIR)/eco.def \
	    --limit-pct $(ECO_TOUCH_LIMIT_PCT) --list $(@D)/touched_cells.tsv 2>&1 | tee $@.part
	mv $@.part $@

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

eco-report: $(ECO_DIR)/touched.txt
	@cat $(ECO_DIR)/touched.txt $(ECO_DIR)/before.txt $(ECO_DIR)/after.txt
