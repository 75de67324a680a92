# ------------------------------------------------------------------
# signoff.mk  Own checks, continuous integration and full sign-off
# ------------------------------------------------------------------

include tools/checks.mk

.PHONY: power-tables check-release-targets ci ci-signoff model-test eq-place signoff own-checks check-scan check-xcheck check-clocks check-targets

# ------------------------------------------------------------------
# Layout under check
# ------------------------------------------------------------------

# The own checks read the final layout. Point CHECK_DEF at the placed DEF
# to run them before routing.
FINAL_DEF           ?= $(FINAL_DIR)/final.def
CHECK_DEF           ?= $(FINAL_DEF)
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DIR)/floorplan.def
SCAN_CHAINS         ?= $(SCAN_DIR)/scan_chains.txt
CHECK_DIR           ?= $(BUILD)/checks

$(CHECK_DIR)/layout.sha256: FORCE
	@python3 scripts/stamp.py $@ $(CHECK_DEF) $(LAYOUT_LEFS) scripts/write_netlist.tcl

$(CHECK_DIR)/netlist.v: $(CHECK_DIR)/layout.sha256 $(SRAM_RUN_LEF)
	LEF_FILES='$(LAYOUT_LEFS)' DEF_FILE=$(CHECK_DEF) NETLIST=$@.part \
	    $(NETLIST_WRITE) > $(@D)/netlist.log 2>&1 || { tail -n 5 $(@D)/netlist.log; exit 1; }
	mv $@.part $@

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

check-scan: $(CHECK_DIR)/scan_shift.txt

$(CHECK_DIR)/scan_shift.txt: $(CHECK_DIR)/netlist.v $(SCAN_CHAINS) scripts/scan_shift.py \
                             tests/scan/orthite_hdr_scan_tb.sv tools/checks.mk
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --log $(@D)/scan_shift.log \
	    -- $(SCAN_SHIFT_SIM) 2>&1 | tee $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Four-state reset check of the netlist
# ------------------------------------------------------------------

check-xcheck: $(CHECK_DIR)/xcheck.txt

# The testbench prints XCHECK PASS only when no control output was unknown.
$(CHECK_DIR)/xcheck.txt: $(CHECK_DIR)/netlist.v tests/xcheck/orthite_hdr_xcheck_tb.sv tools/checks.mk
	$(NETLIST_XCHECK_SIM) > $(@D)/xcheck.log 2>&1 || { grep XCHECK $(@D)/xcheck.log; tail -n 5 $(@D)/xcheck.log; exit 1; }
	grep XCHECK $(@D)/xcheck.log | tee $@.part
	grep -q '^XCHECK PASS' $@.part
	! grep -q 'XCHECK FAIL' $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

check-clocks: $(CHECK_DIR)/clocks.txt

# Corners are named as the Liberty files end. The RC rules are the kit's
# calibre-derived sets, as sign-off takes them.
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES   := func shift

RC_RULES_DIR               := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60      := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80      := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95      := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CHECK_DIR)/clocks/$(corner).$(mode).txt))

# A report is named CORNER.MODE.txt.
$(CHECK_DIR)/clocks/%.txt: $(CHECK_DIR)/layout.sha256 scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC) \
                           $(SRAM_RUN_LEF) $(SRAM_LIB)
	mkdir -p $(@D)
	LEF_FILES='$(LAYOUT_LEFS)' \
	LIB_FILES='$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(basename $*).lib $(SRAM_LIB)' \
	DEF_FILE=$(CHECK_DEF) \
	SDC_FILE=constraints/$(DESIGN)_$(subst .,,$(suffix $*)).sdc \
	CORNER=$(basename $*) MODE=$(subst .,,$(suffix $*)) \
	RC_RULES=$(RC_RULES_$(basename $*)) RC_FILE=$(RC_FILE) \
	REPORT=$@.part \
	    $(CLOCK_REPORT) > $(@D)/$*.log 2>&1 || { tail -n 5 $(@D)/$*.log; exit 1; }
	mv $@.part $@

$(CHECK_DIR)/clocks.txt: $(CLOCK_REPORTS) scripts/check_clocks.py $(FLOW_FILES)
	python3 scripts/check_clocks.py --reports $(CHECK_DIR)/clocks \
	    --corners $(CLOCK_CORNERS) --modes $(CLOCK_MODES) \
	    --sdc func=$(FUNC_SDC) shift=$(SHIFT_SDC) --settings $(SETTINGS) 2>&1 | tee $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Targets outside sign-off
# ------------------------------------------------------------------

check-targets: $(CHECK_DIR)/targets.txt

$(CHECK_DIR)/targets.txt: $(CHECK_DIR)/layout.sha256 $(CHECK_FLOORPLAN_DEF) scripts/check_targets.py \
                          scripts/check_floorplan.py $(FLOW_FILES) flow/pin_order.csv $(SRAM_RUN_LEF)
	python3 scripts/check_targets.py --floorplan $(CHECK_FLOORPLAN_DEF) --layout $(CHECK_DEF) \
	    --settings $(SETTINGS) --pins flow/pin_order.csv --lef $(LAYOUT_LEFS) 2>&1 | tee $@.part
	mv $@.part $@

own-checks: check-scan check-xcheck check-clocks check-targets

# ------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------

# The placed netlist carries the scan flops, stitched chains and repair
# buffers, so it is the last netlist of the flow that CI builds. It uses
# the equivalence job of the synthesized netlist.
EQ_PLACE_DIR := $(BUILD)/eq_place

eq-place: $(EQ_PLACE_DIR)/eq.log

$(EQ_PLACE_DIR)/inputs.sha256: FORCE $(PLACED_DEF) $(SRAM_RUN_LEF)
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(PLACED_DEF) $(LAYOUT_LEFS) $(SYNTH_DIR)/stages \
	    $(EQ_JOB_TEMPLATE) tools/flow.mk scripts/drop_ports.py scripts/write_netlist.tcl \
	    -- FFT_WIDTH=$(FFT_WIDTH) 'RTL_INC=$(RTL_INC)' 'SCAN_OUTPUTS=$(SCAN_OUTPUTS)'

$(EQ_PLACE_DIR)/eq.log: EQ_DIR := $(EQ_PLACE_DIR)
$(EQ_PLACE_DIR)/eq.log: $(EQ_PLACE_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	LEF_FILES='$(LAYOUT_LEFS)' DEF_FILE=$(PLACED_DEF) NETLIST=$(EQ_DIR)/placed.v \
	    $(NETLIST_WRITE) > $(EQ_DIR)/netlist.log 2>&1
	$(EQ_REFERENCE)
	python3 scripts/drop_ports.py $(EQ_DIR)/placed.v $(EQ_DIR)/in/netlist.v $(SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	($(EQUIVALENCE_CHECK)) 2>&1 | tee $@

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Coverage runs from the RTL freeze on.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_DIR            := $(BUILD)/ci
CI_STEPS          := model-test ci-signoff place eq eq-place early check-floorplan compact-check-floorplan compact-floorplan-selftest check-grid-selftest eco-touched-selftest ci-fix fix-compare-faults spare-selftests fix-patch-eq-selftest

# Steps and stages run in a new make of the same top-level makefile.
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

model-test:
	python3 -m pytest -q model/tests

ci-signoff:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff 2>&1 | tee $(CI_DIR)/signoff.log

# Every step runs, also after a failure, and the last line counts them.
# The early check takes the placed DEF.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(SUBMAKE) $$step EARLY_LAYOUT=$(PLACED_DEF); then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------

# Every stage of the five layouts to GDS and views, the whole sign-off
# run on each, then the own checks of each layout: scan, four-state,
# clocks and targets on all five, the grid and macro check of each ECO
# against its base, the spare groups of both bases, the front-end layers
# and rerouted nets of stepping B, and the power and insertion targets of
# both bases. Two sign-off runs go side by side at THREADS threads each.
# SIGNOFF OPEN leaves a layout unsigned without failing the target,
# because its misses are the pending rows.
SIGNOFF_STAGES  ?= all gds views eco eco-gds eco-views eco-eq fix-src fix-synth fix fix-gds fix-views fix-endpoints
COMPACT_STAGES  ?= all gds views eco eco-gds eco-views eco-eq
SIGNOFF_FLAGS   ?=
SIGNOFF_PARALLEL ?= 2
OWN_RESULTS     := scan_shift xcheck clocks targets
ECO_CHECK_DIR   := $(BUILD)/eco/checks
FIX_OWN_DIR      = $(FIX_BUILD)/checks
SPARE_RESULTS    = $(PLACE_DIR)/check_spares $(FIX_OWN_DIR)/check_grid $(FIX_OWN_DIR)/gds_front \
                   $(FIX_OWN_DIR)/fix_targets
LEVEL_RESULTS    = $(foreach result,$(OWN_RESULTS),$(CHECK_DIR)/$(result) $(ECO_CHECK_DIR)/$(result)) \
                   $(PLACE_DIR)/check_spares $(BUILD)/eco/check_grid $(CHECK_DIR)/release_targets
COMPACT_RESULTS  = $(subst $(BUILD)/,build/$(DESIGN)_compact/,$(LEVEL_RESULTS))
SIGNOFF_LOGS    := signoff signoff_eco signoff_fix signoff_compact signoff_compact_eco

.PHONY: signoff-runs level-own-checks $(addprefix run-,$(SIGNOFF_LOGS))

signoff:
	$(SUBMAKE) $(SIGNOFF_STAGES) $(addprefix compact-,$(COMPACT_STAGES))
	mkdir -p $(CHECK_DIR)
	$(SUBMAKE) -j $(SIGNOFF_PARALLEL) signoff-runs
	rm -f $(foreach result,$(OWN_RESULTS),$(FIX_OWN_DIR)/$(result).txt) $(addsuffix .txt,$(SPARE_RESULTS))
	$(SUBMAKE) level-own-checks
	$(SUBMAKE) -k own-checks CHECK_DEF=$(FIX_FINAL)/final.def CHECK_DIR=$(FIX_OWN_DIR) || true
	$(SUBMAKE) fix-check-grid check-spares check-gds-front check-fix-targets || true
	$(SUBMAKE) compact-level-own-checks
	@echo; \
	failed=0; \
	for result in $(LEVEL_RESULTS) $(foreach result,$(OWN_RESULTS),$(FIX_OWN_DIR)/$(result)) $(SPARE_RESULTS) \
	              $(COMPACT_RESULTS); do \
	    if [ -f $$result.txt ]; then echo "own check $$result passed"; \
	    else echo "own check $$result FAILED"; failed=1; fi; \
	done; \
	for log in $(SIGNOFF_LOGS); do \
	    verdict=$$(tail -n 1 $(CHECK_DIR)/$$log.log); \
	    echo "$$log: $$verdict"; \
	    case "$$verdict" in \
	        "SIGNOFF PASS"*) ;; \
	        "SIGNOFF OPEN"*) echo "$$log: not signed off, the pending rows remain" ;; \
	        *) echo "$$log: not signed off"; failed=1 ;; \
	    esac; \
	done; \
	exit $$failed

# The five runs, each with its own output folder and log
signoff-runs: $(addprefix run-,$(SIGNOFF_LOGS))

run-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(CHECK_DIR)/signoff.log 2>&1 || true
	tail -n 1 $(CHECK_DIR)/signoff.log

run-signoff_eco:
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff > $(CHECK_DIR)/signoff_eco.log 2>&1 || true
	tail -n 1 $(CHECK_DIR)/signoff_eco.log

run-signoff_fix:
	$(FIX_SIGNOFF) $(SIGNOFF_FLAGS) --out $(FIX_BUILD)/signoff > $(CHECK_DIR)/signoff_fix.log 2>&1 || true
	tail -n 1 $(CHECK_DIR)/signoff_fix.log

run-signoff_compact:
	signoff run signoff/$(COMPACT_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(CHECK_DIR)/signoff_compact.log 2>&1 || true
	tail -n 1 $(CHECK_DIR)/signoff_compact.log

run-signoff_compact_eco:
	signoff run signoff/$(COMPACT_LEVEL)_eco.toml -D build=$(COMPACT_BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) \
	    --out $(COMPACT_BUILD)/eco/signoff > $(CHECK_DIR)/signoff_compact_eco.log 2>&1 || true
	tail -n 1 $(CHECK_DIR)/signoff_compact_eco.log

# Own checks of a base and its ECO revision, each result made anew
level-own-checks:
	rm -f $(addsuffix .txt,$(LEVEL_RESULTS))
	$(SUBMAKE) -k own-checks CHECK_DEF=$(FINAL_DEF) || true
	$(SUBMAKE) -k own-checks CHECK_DEF=$(BUILD)/eco/eco.def CHECK_DIR=$(ECO_CHECK_DIR) || true
	$(SUBMAKE) eco-check-grid check-spares || true
	$(SUBMAKE) power-tables || true
	$(SUBMAKE) check-release-targets || true

# ------------------------------------------------------------------
# Power tables
# ------------------------------------------------------------------

# Workload power of both revisions by kind of cell and by unit, from the
# sign-off's power check and the tree report of the base.
SIGNOFF_DIR := build/signoff/$(LEVEL)

power-tables: $(FINAL_DIR)/tree.txt
	mkdir -p $(CHECK_DIR) $(ECO_CHECK_DIR)
	python3 scripts/power_table.py $(SIGNOFF_DIR)/power/instances.tsv $(FINAL_DIR)/tree_cells.tsv \
	    $(SIGNOFF_DIR)/report.json $(CHECK_DIR)/power.rst "Workload power of $(LEVEL), 86 MHz"
	python3 scripts/power_table.py $(ECO_DIR)/signoff/power/instances.tsv $(FINAL_DIR)/tree_cells.tsv \
	    $(ECO_DIR)/signoff/report.json $(ECO_CHECK_DIR)/power.rst "Workload power of $(LEVEL)_eco, 90 MHz"

# Power and insertion targets of the level's base, on the sign-off's
# figures: the block's of release 1.2, or the compact derivative's.
TARGET_LEVEL ?= block

check-release-targets: $(CHECK_DIR)/release_targets.txt

$(CHECK_DIR)/release_targets.txt: scripts/check_release_targets.py signoff/pending \
                                  $(SIGNOFF_DIR)/report.json $(BUILD)/eco/signoff/report.json
	mkdir -p $(@D)
	python3 scripts/check_release_targets.py --base $(SIGNOFF_DIR)/report.json \
	    --revision $(ECO_DIR)/signoff/report.json --pending signoff/pending --level $(TARGET_LEVEL) 2>&1 | tee $@.part
	mv $@.part $@
