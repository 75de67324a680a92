# ------------------------------------------------------------------
# metal_eco.mk  Stepping B by a metal-only ECO on the routed base
# ------------------------------------------------------------------

include tools/metal_eco.mk

.PHONY: fix fix-gds fix-views fix-endpoints fix-signoff fix-patch-eq fix-patch-eq-selftest fix-check-grid fix-picture

# ------------------------------------------------------------------
# Folders and inputs
# ------------------------------------------------------------------

FIX_BUILD  ?= build/orthite_hdr_fix
METAL_DIR  := $(FIX_BUILD)/metal
FIX_FINAL  := $(FIX_BUILD)/layout
FIX_CONFIG := signoff/$(DESIGN)_fix.toml

# The patch is mapped onto the spare gates by hand (patch_gates.v) and
# proved equal to its function (patch.v) by fix-patch-eq.
PATCH_RTL   := eco/stepping_b/patch.v
PATCH_GATES := eco/stepping_b/patch_gates.v
PATCH_TOP   := orthite_stepping_b_patch

# Registers whose next state the patched RTL changes (flow/stepping_b.mk)
FIX_CHANGED := $(FIX_BUILD)/changed/changed_points.txt

# ------------------------------------------------------------------
# Patch equivalence
# ------------------------------------------------------------------

PATCH_EQ_DIR := $(METAL_DIR)/patch_eq

fix-patch-eq: $(PATCH_EQ_DIR)/eq.log

$(PATCH_EQ_DIR)/eq.log: $(PATCH_RTL) $(PATCH_GATES) tools/metal_eco.mk tools/eqcheck/stepping_b_patch.yaml
	rm -rf $(PATCH_EQ_DIR)/in
	mkdir -p $(PATCH_EQ_DIR)/in
	$(PATCH_EQ_REFERENCE) > $(PATCH_EQ_DIR)/ref.log 2>&1 || { tail -n 5 $(PATCH_EQ_DIR)/ref.log; exit 1; }
	cp $(PATCH_GATES) $(PATCH_EQ_DIR)/in/patch_gates.v
	$(PATCH_EQ_JOB) > $(PATCH_EQ_DIR)/job.yaml
	($(PATCH_EQ_CHECK)) > $@.part 2>&1 || { tail -n 2 $@.part; exit 1; }
	mv $@.part $@
	tail -n 1 $@

# The same job is seen to fail on the patch with bit 4 of the saturation
# weight fed from bit 3.
fix-patch-eq-selftest: $(PATCH_EQ_DIR)/eq.log
	sed 's/(.A(sat_next_a\[4\]), .B(clipped)/(.A(sat_next_a[3]), .B(clipped)/' $(PATCH_GATES) \
	    > $(PATCH_EQ_DIR)/in/patch_gates.v
	if ($(PATCH_EQ_CHECK)) > $(PATCH_EQ_DIR)/selftest.log 2>&1; then \
	    echo "the patch equivalence passed a broken patch"; exit 1; fi
	grep -q NOT-EQUIVALENT $(PATCH_EQ_DIR)/selftest.log
	cp $(PATCH_GATES) $(PATCH_EQ_DIR)/in/patch_gates.v
	@echo "broken patch: $$(grep -o 'Verdict: [A-Z-]*' $(PATCH_EQ_DIR)/selftest.log)"

# The base's routed database, with the patch mapped onto the nearest free
# spares and their connections made. No wire changes here.
$(METAL_DIR)/inputs.sha256: FORCE $(FINAL_DIR)/final.odb $(PATCH_GATES) $(FIX_CHANGED)
	@mkdir -p $(@D)
	@python3 scripts/stamp.py $@ $(FINAL_DIR)/final.odb $(PATCH_GATES) $(FIX_CHANGED) flow/metal_eco.tcl \
	    $(FUNC_SDC) $(FLOW_FILES)

$(METAL_DIR)/patched.def: $(METAL_DIR)/inputs.sha256
	$(LAYOUT_ENV) INPUT_DB=$(FINAL_DIR)/final.odb PATCH_NETLIST=$(PATCH_GATES) CHANGED_POINTS=$(FIX_CHANGED) \
	    $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(@D)/metal_eco.log

$(METAL_DIR)/touched_nets.txt $(METAL_DIR)/changed_endpoints.txt $(METAL_DIR)/spares_used.txt: $(METAL_DIR)/patched.def

# ------------------------------------------------------------------
# Rerouted nets
# ------------------------------------------------------------------

# The touched nets are routed in a session of their own, with every other
# net held as special wiring, and spliced into the patched layout.
$(METAL_DIR)/routed_nets.def: $(METAL_DIR)/patched.def flow/metal_route.tcl $(FLOW_FILES) $(LAYOUT_OPTIONS)
	LEF_FILES='$(LAYOUT_LEFS)' INPUT_DEF=$(METAL_DIR)/patched.def TOUCHED_NETS=$(METAL_DIR)/touched_nets.txt \
	    LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) RESULTS=$(@D) $(LAYOUT_ROUTE) flow/metal_route.tcl 2>&1 | tee $(@D)/metal_route.log

$(FIX_FINAL)/spliced.def: $(METAL_DIR)/routed_nets.def scripts/splice_def.py
	mkdir -p $(@D)
	python3 scripts/splice_def.py --layout $(METAL_DIR)/patched.def --routed $(METAL_DIR)/routed_nets.def \
	    --nets $(METAL_DIR)/touched_nets.txt --out $@.part
	mv $@.part $@

$(FIX_FINAL)/spliced.odb: $(FIX_FINAL)/spliced.def flow/def_to_db.tcl
	LEF_FILES='$(LAYOUT_LEFS)' INPUT_DEF=$< OUTPUT_DB=$@ $(LAYOUT) flow/def_to_db.tcl > $(@D)/def_to_db.log 2>&1 \
	    || { tail -n 5 $(@D)/def_to_db.log; exit 1; }

# ------------------------------------------------------------------
# Final layout of stepping B
# ------------------------------------------------------------------

fix: $(FIX_FINAL)/final.odb

$(FIX_FINAL)/final.odb: $(FIX_FINAL)/spliced.odb flow/metal_finish.tcl $(ROUTE_FILES) $(FAST_LIB)
	$(CORNER_ENV) $(RC_RULES_ENV) INPUT_DB=$< CLK_CORE_PERIOD=$(LAYOUT_PERIOD) TOUCHED_NETS=$(METAL_DIR)/touched_nets.txt \
	    $(LAYOUT) flow/metal_finish.tcl 2>&1 | tee $(@D)/metal_finish.log

$(FIX_FINAL)/final.def $(FIX_FINAL)/final.v $(FIX_FINAL)/final_slow.spef: $(FIX_FINAL)/final.odb

fix-gds: $(FIX_FINAL)/final.gds

$(FIX_FINAL)/final.gds: $(FIX_FINAL)/final.odb flow/gds.py $(KLAYOUT_TECH)
	KLAYOUT_TECH=$(KLAYOUT_TECH) LEF_FILES='$(LAYOUT_LEFS)' CELL_GDS_FILES='$(CELL_GDS) $(SRAM_GDS)' \
	    DEF_FILE=$(FIX_FINAL)/final.def GDS_FILE=$@.part DESIGN=$(DESIGN) \
	    python3 flow/gds.py 2>&1 | tee $(@D)/gds.log
	mv $@.part $@

# Stepping B's views at the base's period, made as the base's are
$(eval $(call VIEWS,fix-views,$(FIX_FINAL),final,$(BASE_PERIOD)))

# ------------------------------------------------------------------
# Slack at the changed registers, before and after
# ------------------------------------------------------------------

fix-endpoints: $(FIX_FINAL)/endpoints.txt

$(FIX_FINAL)/endpoints_%.txt: $(FIX_FINAL)/final.odb $(METAL_DIR)/changed_endpoints.txt flow/endpoint_slack.tcl
	$(CORNER_ENV) CLK_CORE_PERIOD=$(LAYOUT_PERIOD) ENDPOINTS=$(METAL_DIR)/changed_endpoints.txt REPORT=$@.part \
	    INPUT_DB=$(if $(filter base,$*),$(FINAL_DIR)/final.odb,$(FIX_FINAL)/final.odb) \
	    SPEF_SLOW=$(if $(filter base,$*),$(FINAL_DIR),$(FIX_FINAL))/final_slow.spef \
	    SPEF_FAST=$(if $(filter base,$*),$(FINAL_DIR),$(FIX_FINAL))/final_fast.spef \
	    $(LAYOUT) flow/endpoint_slack.tcl > $(@D)/endpoints_$*.log 2>&1 || { tail -n 5 $(@D)/endpoints_$*.log; exit 1; }
	mv $@.part $@

$(FIX_FINAL)/endpoints.txt: $(FIX_FINAL)/endpoints_base.txt $(FIX_FINAL)/endpoints_fix.txt
	{ echo "Base"; cat $(FIX_FINAL)/endpoints_base.txt; echo; echo "Stepping B"; cat $(FIX_FINAL)/endpoints_fix.txt; } \
	    | tee $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

FIX_CHECKS ?=
FIX_SIGNOFF = signoff run $(FIX_CONFIG) -j $(THREADS)

fix-signoff: $(FIX_FINAL)/final.odb $(FIX_FINAL)/final.gds
	$(FIX_SIGNOFF) $(if $(FIX_CHECKS),--only $(FIX_CHECKS)) --out $(FIX_BUILD)/signoff 2>&1 | tee $(FIX_BUILD)/signoff.log

# ------------------------------------------------------------------
# Grid and macros against the base
# ------------------------------------------------------------------

fix-check-grid: $(FIX_BUILD)/checks/check_grid.txt

$(FIX_BUILD)/checks/check_grid.txt: $(FIX_FINAL)/final.odb $(FINAL_DIR)/final.odb scripts/check_grid_macros.py
	mkdir -p $(@D)
	python3 scripts/check_grid_macros.py --base $(FINAL_DIR)/final.def --revision $(FIX_FINAL)/final.def \
	    2>&1 | tee $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Spares used by part and rerouted wires by layer, over the layout
fix-picture: $(FIX_FINAL)/eco.png

$(FIX_FINAL)/eco.png: $(FIX_FINAL)/final.odb $(METAL_DIR)/spares_used.txt scripts/eco_picture.py scripts/unit_picture.py
	python3 scripts/eco_picture.py --def $(FIX_FINAL)/final.def --lef $(CELL_RUN_LEF) $(SRAM_RUN_LEF) \
	    --touched $(METAL_DIR)/touched_nets.txt --used $(METAL_DIR)/spares_used.txt \
	    --out $@ --title 'orthite_hdr stepping B, metal-only ECO'
