# ------------------------------------------------------------------
# spare_checks.mk  Own checks of spare cells and stepping B
# ------------------------------------------------------------------

.PHONY: check-spares check-spares-selftest check-gds-front check-gds-front-selftest \
        check-fix-targets check-fix-targets-selftest spare-selftests

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

FIX_BUILD        ?= build/$(DESIGN)_fix
FIX_GDS          ?= $(FIX_BUILD)/layout/final.gds
FIX_REPORT       ?= $(FIX_BUILD)/signoff/report.json
FIX_TOUCHED_NETS ?= $(FIX_BUILD)/metal/touched_nets.txt
FIX_CHECK_DIR    ?= $(FIX_BUILD)/checks

SPARE_CHECK_DEF ?= $(PLACED_DEF)
SPARE_LEFS      := $(CELL_LEF) $(SRAM_LEF)

# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

check-spares: $(PLACE_DIR)/check_spares.txt

$(PLACE_DIR)/check_spares.txt: $(SPARE_CHECK_DEF) scripts/check_spares.py $(FLOW_FILES)
	python3 scripts/check_spares.py --def $(SPARE_CHECK_DEF) --lef $(SPARE_LEFS) \
	    --settings $(SETTINGS) 2>&1 | tee $@.part
	mv $@.part $@

# Every broken DEF must fail with the finding that expected.tsv gives it.
SPARE_TEST_DIR := $(BUILD)/spare_check

check-spares-selftest: $(SPARE_TEST_DIR)/selftest.txt

$(SPARE_TEST_DIR)/selftest.txt: scripts/check_spares.py tests/spare_check/make_defs.py tests/spare_check/settings.tcl
	python3 tests/spare_check/make_defs.py $(SPARE_TEST_DIR)
	python3 scripts/check_spares.py --def $(SPARE_TEST_DIR)/good.def --lef $(CELL_LEF) \
	    --settings tests/spare_check/settings.tcl > $(SPARE_TEST_DIR)/good.log
	while IFS=$$'\t' read -r case finding; do \
	    if python3 scripts/check_spares.py --def $(SPARE_TEST_DIR)/$$case.def --lef $(CELL_LEF) \
	        --settings tests/spare_check/settings.tcl > $(SPARE_TEST_DIR)/$$case.log; then \
	        echo "$$case: the check passed a broken layout"; exit 1; fi; \
	    grep -q -F "$$finding" $(SPARE_TEST_DIR)/$$case.log || { echo "$$case: no finding '$$finding'"; exit 1; }; \
	    echo "$$case: $$(grep -m 1 -F "$$finding" $(SPARE_TEST_DIR)/$$case.log)"; \
	done < $(SPARE_TEST_DIR)/expected.tsv | tee $@.part
	echo "good: $$(tail -n 1 $(SPARE_TEST_DIR)/good.log)" | tee -a $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Front-end layers of stepping B
# ------------------------------------------------------------------

# A compare of the base with the 90 MHz revision, which resizes cells,
# takes about 5 minutes and 1.8 GB with 4 threads.
check-gds-front: $(FIX_CHECK_DIR)/gds_front.txt

$(FIX_CHECK_DIR)/gds_front.txt: $(FINAL_DIR)/final.gds $(FIX_GDS) scripts/compare_gds_front.py
	mkdir -p $(@D)
	python3 scripts/compare_gds_front.py $(FINAL_DIR)/final.gds $(FIX_GDS) --top $(DESIGN) \
	    --threads $(THREADS) 2>&1 | tee $@.part
	mv $@.part $@

GDS_TEST_DIR := $(BUILD)/gds_front

check-gds-front-selftest: $(GDS_TEST_DIR)/selftest.txt

$(GDS_TEST_DIR)/selftest.txt: scripts/compare_gds_front.py tests/gds_front/make_pair.py $(CELL_GDS)
	python3 tests/gds_front/make_pair.py $(CELL_GDS) $(GDS_TEST_DIR)
	if python3 scripts/compare_gds_front.py $(GDS_TEST_DIR)/base.gds $(GDS_TEST_DIR)/swapped.gds --top $(DESIGN) \
	    > $(GDS_TEST_DIR)/swapped.log; then echo "swapped: the compare passed a swapped cell"; exit 1; fi
	python3 scripts/compare_gds_front.py $(GDS_TEST_DIR)/base.gds $(GDS_TEST_DIR)/metal.gds --top $(DESIGN) \
	    > $(GDS_TEST_DIR)/metal.log
	grep -q '^FAIL .* differs in' $(GDS_TEST_DIR)/swapped.log
	grep -q '^li1 .* differs, not judged' $(GDS_TEST_DIR)/metal.log
	{ grep '^FAIL ' $(GDS_TEST_DIR)/swapped.log | sed 's/^/swapped: /'; \
	  echo "swapped: $$(tail -n 1 $(GDS_TEST_DIR)/swapped.log)"; \
	  grep '^li1 ' $(GDS_TEST_DIR)/metal.log | sed 's/^/metal: /'; \
	  echo "metal: $$(tail -n 1 $(GDS_TEST_DIR)/metal.log)"; } | tee $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Rerouted nets of stepping B
# ------------------------------------------------------------------

check-fix-targets: $(FIX_CHECK_DIR)/fix_targets.txt

$(FIX_CHECK_DIR)/fix_targets.txt: $(FIX_REPORT) $(FIX_TOUCHED_NETS) $(FINAL_DIR)/final.def scripts/check_fix_targets.py
	mkdir -p $(@D)
	python3 scripts/check_fix_targets.py --report $(FIX_REPORT) --touched $(FIX_TOUCHED_NETS) \
	    --base-def $(FINAL_DIR)/final.def --name $(DESIGN)_fix 2>&1 | tee $@.part
	mv $@.part $@

FIX_TEST_DIR  := $(BUILD)/fix_targets
FIX_TEST_ARGS := --report tests/fix_targets/report.json --base-def tests/fix_targets/base.def

check-fix-targets-selftest: $(FIX_TEST_DIR)/selftest.txt

$(FIX_TEST_DIR)/selftest.txt: scripts/check_fix_targets.py $(wildcard tests/fix_targets/*)
	mkdir -p $(@D)
	python3 scripts/check_fix_targets.py $(FIX_TEST_ARGS) --touched tests/fix_targets/touched.txt \
	    > $(FIX_TEST_DIR)/touched.log
	for case in touched_extra touched_clock; do \
	    if python3 scripts/check_fix_targets.py $(FIX_TEST_ARGS) --touched tests/fix_targets/$$case.txt \
	        > $(FIX_TEST_DIR)/$$case.log; then echo "$$case: the check passed a bad net list"; exit 1; fi; \
	    grep '^FAIL ' $(FIX_TEST_DIR)/$$case.log | sed "s/^/$$case: /"; \
	done | tee $@.part
	grep -q 'the ECO touched 4 nets' $(FIX_TEST_DIR)/touched_extra.log
	grep -q 'clknet_0_clk_core is a clock net' $(FIX_TEST_DIR)/touched_clock.log
	echo "touched: $$(tail -n 1 $(FIX_TEST_DIR)/touched.log)" | tee -a $@.part
	mv $@.part $@

spare-selftests: check-spares-selftest check-gds-front-selftest check-fix-targets-selftest
