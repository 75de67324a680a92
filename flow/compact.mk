# ------------------------------------------------------------------
# compact.mk  Levels of the compact derivative
# ------------------------------------------------------------------

.PHONY: compact-%

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The derivative is stepping B's RTL on the smaller outline. Every stage of
# the block runs on it in a make of its own, with the level, build folder,
# settings and sources changed: compact-place, compact-route, compact-eco
# and so on.
COMPACT_LEVEL    := $(DESIGN)_compact
COMPACT_BUILD    := build/$(COMPACT_LEVEL)
COMPACT_SETTINGS := flow/settings_compact.tcl

COMPACT_VARS = LEVEL=$(COMPACT_LEVEL) BUILD=$(COMPACT_BUILD) SETTINGS=$(COMPACT_SETTINGS) TARGET_LEVEL=compact PICTURE_PREFIX=compact_ \
               DESIGN_FILE=$(FIX_SRC)/design.json 'RTL_FILES=$(FIX_RTL_FILES)' 'RTL_INC=$(FIX_RTL_INC)'

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

compact-%: fix-src
	$(SUBMAKE) $* $(COMPACT_VARS)

# ------------------------------------------------------------------
# Floorplan check against the block's settings
# ------------------------------------------------------------------

# The floorplan check takes each level's utilization, aspect and outline
# from its settings. Read against the block's settings, the compact
# floorplan must fail on utilization and outline; read against its own,
# both items pass.
COMPACT_FLOORPLAN_DEF := $(COMPACT_BUILD)/floorplan/floorplan.def
FLOORPLAN_TEST_DIR    := $(COMPACT_BUILD)/floorplan_selftest
FLOORPLAN_CHECK        = python3 scripts/check_floorplan.py --floorplan $(COMPACT_FLOORPLAN_DEF) \
                             --placed $(COMPACT_FLOORPLAN_DEF) --pins flow/pin_order.csv \
                             --lef $(TECH_LEF) $(COMPACT_BUILD)/lib/sky130_fd_sc_hd.lef $(COMPACT_BUILD)/lib/$(SRAM).lef

.PHONY: compact-floorplan-selftest

compact-floorplan-selftest: compact-floorplan scripts/check_floorplan.py flow/settings.tcl $(COMPACT_SETTINGS)
	mkdir -p $(FLOORPLAN_TEST_DIR)
	if $(FLOORPLAN_CHECK) --settings flow/settings.tcl > $(FLOORPLAN_TEST_DIR)/block_settings.log; then \
	    echo "the check passed the compact floorplan against the block's settings"; exit 1; fi
	$(FLOORPLAN_CHECK) --settings $(COMPACT_SETTINGS) > $(FLOORPLAN_TEST_DIR)/own_settings.log || true
	for item in utilization 'frozen outline'; do \
	    grep -q "^FAIL  $$item " $(FLOORPLAN_TEST_DIR)/block_settings.log || { echo "block settings: $$item did not fail"; exit 1; }; \
	    grep -q "^PASS  $$item " $(FLOORPLAN_TEST_DIR)/own_settings.log || { echo "own settings: $$item did not pass"; exit 1; }; \
	done
	{ echo "block settings:"; grep -E "^(FAIL|PASS)  (utilization|frozen outline|die area) " $(FLOORPLAN_TEST_DIR)/block_settings.log; \
	  echo "own settings:"; grep -E "^(FAIL|PASS)  (utilization|frozen outline|die area) " $(FLOORPLAN_TEST_DIR)/own_settings.log; } \
	    | tee $(FLOORPLAN_TEST_DIR)/selftest.txt
