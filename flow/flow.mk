# ------------------------------------------------------------------
# flow.mk  Layout stages of orthite_hdr
# ------------------------------------------------------------------

include tools/layout.mk

.PHONY: floorplan pdn place check-floorplan picture cts grt route final gds views

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR       := $(BUILD)/pdn
GPLACE_DIR    := $(BUILD)/global_place
SCAN_DIR      := $(BUILD)/scan
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
GRT_DIR       := $(BUILD)/grt
ROUTE_DIR     := $(BUILD)/route
FINAL_DIR     := $(BUILD)/final

FLOW_HOME  ?= /opt/orfs/flow
RC_FILE    := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
FLOW_FILES := flow/settings.tcl flow/open.tcl flow/flow.mk tools/layout.mk

# Placement works against the 90 MHz period less the freeze margin, as
# synthesis does. The reports give the base and the 90 MHz periods.
LAYOUT_PERIOD  ?= 10.555
REPORT_PERIODS := 11.627 11.111

LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_RUN_LEF)

LAYOUT_ENV = DESIGN=$(DESIGN) \
             LEF_FILES='$(LAYOUT_LEFS)' \
             LIB_FILES='$(SLOW_LIB) $(SRAM_LIB)' \
             SDC_FILE=$(FUNC_SDC) \
             CLK_CORE_PERIOD=$(LAYOUT_PERIOD) \
             RC_FILE=$(RC_FILE) \
             RESULTS=$(@D)

# ------------------------------------------------------------------
# Run-time SRAM view
# ------------------------------------------------------------------

# The SRAM's LEF gives its inputs no gate area, so the router would leave
# long nets into them unprotected. The run-time copy gives each input
# 0.06 um2, which the antenna repair then takes into account.
SRAM_RUN_LEF := $(LIB_DIR)/$(SRAM).lef

$(SRAM_RUN_LEF): $(SRAM_LEF)
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_DIR)/synth.v $(SRAM_LIB) $(SRAM_RUN_LEF)
	@python3 scripts/stamp.py $@ $(SYNTH_DIR)/synth.v flow/floorplan.tcl flow/pin_order.csv $(FLOW_FILES) \
	    $(SLOW_LIB) $(SRAM_LIB) $(LAYOUT_LEFS)

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(LAYOUT_ENV) NETLIST=$(SYNTH_DIR)/synth.v $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

pdn: $(PDN_DIR)/pdn.odb

$(PDN_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DIR)/floorplan.odb
	@python3 scripts/stamp.py $@ $(FLOORPLAN_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_FILES)

$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha256
	$(LAYOUT_ENV) INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb $(LAYOUT) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# ------------------------------------------------------------------
# Placement with scan
# ------------------------------------------------------------------

place: $(PLACE_DIR)/placed.odb $(foreach period,$(REPORT_PERIODS),$(PLACE_DIR)/timing_$(period).txt)

$(GPLACE_DIR)/inputs.sha256: FORCE $(PDN_DIR)/pdn.odb
	@python3 scripts/stamp.py $@ $(PDN_DIR)/pdn.odb $(FUNC_SDC) flow/global_place.tcl $(FLOW_FILES) \
	    -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(GPLACE_DIR)/global_place.odb: $(GPLACE_DIR)/inputs.sha256
	$(LAYOUT_ENV) INPUT_DB=$(PDN_DIR)/pdn.odb $(LAYOUT_PLACE) flow/global_place.tcl 2>&1 | tee $(@D)/global_place.log

$(SCAN_DIR)/inputs.sha256: FORCE $(GPLACE_DIR)/global_place.odb
	@python3 scripts/stamp.py $@ $(GPLACE_DIR)/global_place.odb $(FUNC_SDC) flow/scan.tcl $(FLOW_FILES) \
	    -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(SCAN_DIR)/scan.odb: $(SCAN_DIR)/inputs.sha256
	$(LAYOUT_ENV) INPUT_DB=$(GPLACE_DIR)/global_place.odb $(LAYOUT_PLACE) flow/scan.tcl 2>&1 | tee $(@D)/scan.log

$(PLACE_DIR)/inputs.sha256: FORCE $(SCAN_DIR)/scan.odb
	@python3 scripts/stamp.py $@ $(SCAN_DIR)/scan.odb $(FUNC_SDC) flow/place.tcl $(FLOW_FILES) \
	    -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha256
	$(LAYOUT_ENV) INPUT_DB=$(SCAN_DIR)/scan.odb $(LAYOUT_PLACE) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(PLACED_DEF): $(PLACE_DIR)/placed.odb

$(PLACE_DIR)/timing_%.txt: $(PLACE_DIR)/placed.odb flow/report.tcl $(FUNC_SDC)
	$(LAYOUT_ENV) INPUT_DB=$< CLK_CORE_PERIOD=$* $(LAYOUT) flow/report.tcl 2>&1 | tee $(@D)/report_$*.log

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/check_floorplan.txt

$(PLACE_DIR)/check_floorplan.txt: $(PLACE_DIR)/placed.odb scripts/check_floorplan.py flow/settings.tcl flow/pin_order.csv
	python3 scripts/check_floorplan.py \
	    --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACED_DEF) \
	    --settings flow/settings.tcl --pins flow/pin_order.csv \
	    --lef $(LAYOUT_LEFS) 2>&1 | tee $@.part
	mv $@.part $@

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# The open tools cannot read the layout tool's database, so the picture
# is drawn from the placed DEF.
picture: $(PLACE_DIR)/placed.png

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LAYOUT_LEFS)' DEF_FILE=$(PLACED_DEF) IMAGE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/picture.log

# ------------------------------------------------------------------
# Corners after placement
# ------------------------------------------------------------------

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one in the same session.
FAST_LIB    := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

CORNER_ENV = $(LAYOUT_ENV) FAST_LIB_FILES='$(FAST_LIB) $(SRAM_LIB)'
ROUTE_FILES = flow/corners.tcl flow/summary.tcl $(FLOW_FILES)

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha256: FORCE $(PLACE_DIR)/placed.odb
	@python3 scripts/stamp.py $@ $(PLACE_DIR)/placed.odb $(FUNC_SDC) flow/cts.tcl $(ROUTE_FILES) \
	    $(FAST_LIB) -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	$(CORNER_ENV) INPUT_DB=$(PLACE_DIR)/placed.odb $(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/cts.log
