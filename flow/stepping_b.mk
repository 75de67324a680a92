# ------------------------------------------------------------------
# stepping_b.mk  Stepping B built from a patched copy
# ------------------------------------------------------------------

include tools/stepping_b.mk

.PHONY: fix-src fix-synth fix-changed ci-fix fix-compare-faults

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

FIX_BUILD       ?= build/$(DESIGN)_fix
FIX_SRC         := $(FIX_BUILD)/src
FIX_SYNTH_DIR   := $(FIX_BUILD)/synth
FIX_CHANGED_DIR := $(FIX_BUILD)/changed
FIX_CONFIG      := signoff/$(DESIGN)_fix.toml

# Patches of eco/stepping_b are applied in this order, each only if it
# exists. Any other patch in the folder stops the copy.
FIX_PATCH_DIR   := eco/stepping_b
FIX_PATCH_ORDER := rtl model tests tb design
FIX_SOURCES     := rtl model tb tests design.json

# Synthesis is timing-driven across unit borders, so the change moves
# logic in most units: the total moved by -0.30% with the change on the
# diff_sat register and by +2.20% with it on horizontal_sat. Registers,
# clock gates and macros must stay those of the base, and the total
# within 5%; this netlist is only the reference of the equivalence check.
FIX_CELL_TOLERANCE_PCT := 5

# Register bits whose next-state function the change may alter, named
# as in the netlists without the kind of flop
FIX_POINTS := u_warp_blend.horizontal_sat[0] u_warp_blend.horizontal_sat[1] u_warp_blend.horizontal_sat[2] \
              u_warp_blend.horizontal_sat[3] u_warp_blend.horizontal_sat[4] \
              u_regs.read_data[0] u_regs.read_data[1]

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

fix-src: $(FIX_SRC)/design.json

# Python caches are left out, because the model's tests rewrite them.
FIX_SOURCE_FILES = $(shell find $(FIX_SOURCES) -type f -not -path '*/__pycache__/*' \
                       -not -path '*/.pytest_cache/*' -not -name '*.pyc' | LC_ALL=C sort)

$(FIX_BUILD)/src.sha256: FORCE
	@python3 scripts/stamp.py $@ $(FIX_SOURCE_FILES) $(wildcard $(FIX_PATCH_DIR)/*.patch) scripts/stepping_copy.py \
	    -- 'FIX_PATCH_ORDER=$(FIX_PATCH_ORDER)'

$(FIX_SRC)/design.json: $(FIX_BUILD)/src.sha256
	python3 scripts/stepping_copy.py --out $(FIX_SRC) --patches $(FIX_PATCH_DIR) \
	    --order $(FIX_PATCH_ORDER) --sources $(FIX_SOURCES) 2>&1 | tee $(FIX_BUILD)/src.log

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The base's own synthesis rule runs on the copy, in a make of its own
# with the build folder and the source list changed, so that the period,
# the dont-use list and the outputs are those of the base.
FIX_RTL_FILES = $(shell python3 scripts/rtl_files.py files $(FIX_SRC)/design.json)
FIX_RTL_INC   = $(shell python3 scripts/rtl_files.py inc $(FIX_SRC)/design.json)

fix-synth: fix-src $(SYNTH_DIR)/synth.v
	$(SUBMAKE) synth BUILD=$(FIX_BUILD) 'RTL_FILES=$(FIX_RTL_FILES)' 'RTL_INC=$(FIX_RTL_INC)'
	python3 scripts/compare_units.py --base $(SYNTH_DIR)/cells_by_unit.txt \
	    --other $(FIX_SYNTH_DIR)/cells_by_unit.txt --tolerance-pct $(FIX_CELL_TOLERANCE_PCT) 2>&1 | tee $(FIX_SYNTH_DIR)/against_base.txt.part
	mv $(FIX_SYNTH_DIR)/against_base.txt.part $(FIX_SYNTH_DIR)/against_base.txt

# ------------------------------------------------------------------
# Changed points
# ------------------------------------------------------------------

fix-changed: $(FIX_CHANGED_DIR)/changed_points.txt

$(FIX_CHANGED_DIR)/inputs.sha256: FORCE fix-synth $(SYNTH_DIR)/synth.v
	@python3 scripts/stamp.py $@ $(SYNTH_DIR)/synth.v $(FIX_SYNTH_DIR)/synth.v $(FIX_EQ_JOB_TEMPLATE) \
	    tools/stepping_b.mk $(FIX_DIFFERENCES) scripts/check_points.py -- 'FIX_POINTS=$(FIX_POINTS)'

# Both netlists are compared twice, by a sweep that lists every point
# and by a full search that gives the verdict. The list is written
# before it is judged, so that a wrong set can be read in the folder.
$(FIX_CHANGED_DIR)/changed_points.txt: $(FIX_CHANGED_DIR)/inputs.sha256
	rm -rf $(FIX_CHANGED_DIR)/sweep $(FIX_CHANGED_DIR)/full $(FIX_CHANGED_DIR)/changed.txt
	mkdir -p $(FIX_CHANGED_DIR)/sweep/in $(FIX_CHANGED_DIR)/full/in
	cp $(SYNTH_DIR)/synth.v $(FIX_CHANGED_DIR)/sweep/in/base.v
	cp $(FIX_SYNTH_DIR)/synth.v $(FIX_CHANGED_DIR)/sweep/in/fix.v
	cp $(FIX_CHANGED_DIR)/sweep/in/*.v $(FIX_CHANGED_DIR)/full/in/
	$(call FIX_EQ_JOB,points) > $(FIX_CHANGED_DIR)/sweep/job.yaml
	$(call FIX_EQ_JOB,all) > $(FIX_CHANGED_DIR)/full/job.yaml
	$(call FIX_EQUIVALENCE_CHECK,$(FIX_CHANGED_DIR)/sweep)
	$(call FIX_EQUIVALENCE_CHECK,$(FIX_CHANGED_DIR)/full)
	$(call FIX_DIFFERENCES_LIST,$(FIX_CHANGED_DIR)/sweep,$(FIX_CHANGED_DIR)/full) > $(FIX_CHANGED_DIR)/changed.txt
	python3 scripts/check_points.py --found $(FIX_CHANGED_DIR)/changed.txt --expected '$(FIX_POINTS)' \
	    | tee $(FIX_CHANGED_DIR)/check_points.txt
	mv $(FIX_CHANGED_DIR)/changed.txt $@

# ------------------------------------------------------------------
# Bench of stepping B
# ------------------------------------------------------------------

ci-fix: fix-src
	mkdir -p $(FIX_BUILD)
	signoff run $(FIX_CONFIG) --only bench -j $(THREADS) --out $(FIX_BUILD)/signoff_bench 2>&1 \
	    | tee $(FIX_BUILD)/signoff_bench.log

# Both parts of the directed run on copies whose full-scale compare
# ignores one bit of the long pixel; each copy must fail both on a pixel
fix-compare-faults: fix-src
	python3 scripts/compare_faults.py --src $(FIX_SRC) --config $(FIX_CONFIG) \
	    --out $(FIX_BUILD)/compare_faults --jobs $(THREADS) 2>&1 | tee $(FIX_BUILD)/compare_faults.txt
