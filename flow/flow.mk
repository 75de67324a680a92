# ------------------------------------------------------------------
# flow.mk  Layout stages of orthite_hdr
# ------------------------------------------------------------------

include tools/layout.mk


.PHONY: tree-report tree-picture
.PHONY: floorplan pdn place check-floorplan picture fft-picture cts grt route final gds views eco-views route-pictures

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR       := $(BUILD)/pdn
GPLACE_DIR    := $(BUILD)/global_place
SCAN_DIR      := $(BUILD)/scan
SPARE_DIR     := $(BUILD)/spares
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
GRT_DIR       := $(BUILD)/grt
ROUTE_DIR     := $(BUILD)/route
FINAL_DIR     := $(BUILD)/final

FLOW_HOME  ?= /opt/orfs/flow
RC_FILE    := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
FLOW_FILES := flow/settings.tcl $(filter-out flow/settings.tcl,$(SETTINGS)) flow/open.tcl flow/flow.mk tools/layout.mk $(LAYOUT_OPTIONS)

# Every layout stage of the base times clk_core at its own 86 MHz period,
# and no stage repairs against a shorter one; repair keeps the setup
# margin of the layout settings on top. Synthesis times the 90 MHz period
# (Makefile). The reports give the base and the 90 MHz periods.
LAYOUT_PERIOD  ?= 11.627

# Clock tree of clk_core: unit clock gates copied by region before the
# tree builder runs (regional, release 1.2), or the builder's over the
# whole clock (builder, release 1.1).
CLOCK_TREE ?= regional
REPORT_PERIODS := 11.627 11.111

LAYOUT_LEFS = $(TECH_LEF) $(CELL_RUN_LEF) $(SRAM_RUN_LEF)

LAYOUT_ENV = DESIGN=$(DESIGN) \
             LEF_FILES='$(LAYOUT_LEFS)' \
             LIB_FILES='$(SLOW_LIB) $(SRAM_LIB)' \
             SDC_FILE=$(FUNC_SDC) \
             CLK_CORE_PERIOD=$(LAYOUT_PERIOD) \
             RC_FILE=$(RC_FILE) \
             LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) \
             RESULTS=$(@D)

# ------------------------------------------------------------------
# Run-time LEF views
# ------------------------------------------------------------------

# The SRAM's LEF gives its inputs no gate area, so the router would leave
# long nets into them unprotected. The run-time copy gives each input
# 0.06 um2, which the antenna repair then takes into account.
SRAM_RUN_LEF := $(LIB_DIR)/$(SRAM).lef

$(SRAM_RUN_LEF): $(SRAM_LEF)
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The kit's cell LEF gives the diode's pin a gate area besides its
# diffusion, so the antenna checks of the layout read too low a ratio on
# every net that a diode protects. The run-time copy keeps the diffusion
# alone, as the flow platform's cell LEF does.
CELL_RUN_LEF := $(LIB_DIR)/sky130_fd_sc_hd.lef

$(CELL_RUN_LEF): $(CELL_LEF)
	mkdir -p $(@D)
	sed '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_DIR)/synth.v $(SRAM_LIB) $(SRAM_RUN_LEF) $(CELL_RUN_LEF)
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

place: $(PLACE_DIR)/placed.odb $(foreach period,$(REPORT_PERIODS),$(PLACE_DIR)/timing_$(period).txt) \
       $(PLACE_DIR)/crossings.txt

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

# Spare groups stand on their grid before repair and detailed placement,
# so every later stage works around them.
$(SPARE_DIR)/inputs.sha256: FORCE $(SCAN_DIR)/scan.odb
	@python3 scripts/stamp.py $@ $(SCAN_DIR)/scan.odb $(FUNC_SDC) flow/spares.tcl $(FLOW_FILES) \
	    -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(SPARE_DIR)/spares.odb: $(SPARE_DIR)/inputs.sha256
	$(LAYOUT_ENV) INPUT_DB=$(SCAN_DIR)/scan.odb $(LAYOUT) flow/spares.tcl 2>&1 | tee $(@D)/spares.log

$(PLACE_DIR)/inputs.sha256: FORCE $(SPARE_DIR)/spares.odb
	@python3 scripts/stamp.py $@ $(SPARE_DIR)/spares.odb $(FUNC_SDC) flow/place.tcl $(FLOW_FILES) \
	    -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha256
	$(LAYOUT_ENV) INPUT_DB=$(SPARE_DIR)/spares.odb $(LAYOUT_PLACE) flow/place.tcl 2>&1 | tee $(@D)/place.log

$(PLACED_DEF): $(PLACE_DIR)/placed.odb

$(PLACE_DIR)/timing_%.txt: $(PLACE_DIR)/placed.odb flow/report.tcl $(FUNC_SDC)
	$(LAYOUT_ENV) INPUT_DB=$< CLK_CORE_PERIOD=$* $(LAYOUT) flow/report.tcl 2>&1 | tee $(@D)/report_$*.log

# Row crossings of the pipelines; a wire of the FFT pipeline that crosses
# a macro row after logic stops the flow here.
$(PLACE_DIR)/crossings.txt: $(PLACE_DIR)/placed.odb flow/crossings.tcl
	$(LAYOUT_ENV) INPUT_DB=$< REPORT=$@.part $(LAYOUT) flow/crossings.tcl 2>&1 | tee $(@D)/crossings.log
	mv $@.part $@

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/check_floorplan.txt

$(PLACE_DIR)/check_floorplan.txt: $(PLACE_DIR)/placed.odb scripts/check_floorplan.py $(FLOW_FILES) flow/pin_order.csv
	python3 scripts/check_floorplan.py \
	    --floorplan $(FLOORPLAN_DIR)/floorplan.def --placed $(PLACED_DEF) \
	    --settings $(SETTINGS) --pins flow/pin_order.csv \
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

# The placed FFT with its units in colours, beside its neighbours
FFT_UNITS = --unit 'stage 1-4=u_fft.u_stage[1234].*' --unit twiddle=u_fft.u_twiddle.* \
            --unit twiddle8=u_fft.u_twiddle8.* --unit 'stage 5=u_fft.u_stage5.*' \
            --unit 'FFT input/output=u_fft.input_*,u_fft.out_*' --unit 'FFT control=u_fft.*' \
            --unit 'cross power=u_cross_power.*' --unit 'row reader=u_row_reader.*' \
            --unit transpose=u_transpose.* --unit peak=u_peak.*

fft-picture: $(PLACE_DIR)/fft_units.png

$(PLACE_DIR)/fft_units.png: $(PLACE_DIR)/placed.odb scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $(PLACED_DEF) --lef $(LAYOUT_LEFS) --out $@ --width 1000 \
	    --title 'orthite_hdr placed, FFT units' $(FFT_UNITS)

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
	@python3 scripts/stamp.py $@ $(PLACE_DIR)/placed.odb $(FUNC_SDC) flow/cts.tcl flow/clock_leaves.tcl flow/clock_regions.tcl $(ROUTE_FILES) \
	    $(FAST_LIB) $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre -- LAYOUT_PERIOD=$(LAYOUT_PERIOD) CLOCK_TREE=$(CLOCK_TREE)

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	$(CORNER_ENV) $(RC_RULES_ENV) CLOCK_TREE=$(CLOCK_TREE) INPUT_DB=$(PLACE_DIR)/placed.odb $(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

# Structure of the clk_core tree by level, with its cells and sinks by
# kind for the power tables: after the tree on the placement estimates,
# and on the final extraction.
TREE_REPORT = $(CORNER_ENV) CLK_CORE_PERIOD=$(LAYOUT_PERIOD) $(LAYOUT) flow/tree_report.tcl

$(CTS_DIR)/tree.txt: $(CTS_DIR)/cts.odb flow/tree_report.tcl
	INPUT_DB=$< REPORT=$@ CELLS=$(@D)/tree_cells.tsv $(TREE_REPORT) > $(@D)/tree.log 2>&1 || (tail $(@D)/tree.log; false)

$(FINAL_DIR)/tree.txt: $(FINAL_DIR)/final.odb flow/tree_report.tcl
	INPUT_DB=$< SPEF_SLOW=$(@D)/final_slow.spef SPEF_FAST=$(@D)/final_fast.spef REPORT=$@ CELLS=$(@D)/tree_cells.tsv \
	    $(TREE_REPORT) > $(@D)/tree.log 2>&1 || (tail $(@D)/tree.log; false)

tree-report: $(FINAL_DIR)/tree.txt

# The tree over the macros, levels in colours
tree-picture: $(FINAL_DIR)/tree.png

$(FINAL_DIR)/tree.png: $(FINAL_DIR)/tree.txt scripts/tree_picture.py scripts/unit_picture.py
	python3 scripts/tree_picture.py --def $(FINAL_DIR)/final.def --lef $(SRAM_RUN_LEF) \
	    --cells $(FINAL_DIR)/tree_cells.tsv --out $@ --title '$(LEVEL), clk_core tree'

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

grt: $(GRT_DIR)/grt.odb

$(GRT_DIR)/inputs.sha256: FORCE $(CTS_DIR)/cts.odb
	@python3 scripts/stamp.py $@ $(CTS_DIR)/cts.odb $(FUNC_SDC) flow/global_route.tcl flow/clock_leaves.tcl \
	    flow/clock_regions.tcl $(ROUTE_FILES) $(FAST_LIB) $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	    -- LAYOUT_PERIOD=$(LAYOUT_PERIOD) CLOCK_TREE=$(CLOCK_TREE)

$(GRT_DIR)/grt.odb: $(GRT_DIR)/inputs.sha256
	$(CORNER_ENV) $(RC_RULES_ENV) CLOCK_TREE=$(CLOCK_TREE) INPUT_DB=$(CTS_DIR)/cts.odb $(LAYOUT) flow/global_route.tcl 2>&1 | tee $(@D)/grt.log

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.sha256: FORCE $(GRT_DIR)/grt.odb
	@python3 scripts/stamp.py $@ $(GRT_DIR)/grt.odb $(FUNC_SDC) flow/detailed_route.tcl flow/clock_balance.tcl \
	    flow/clock_leaves.tcl $(ROUTE_FILES) $(FAST_LIB) $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	    -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha256
	$(CORNER_ENV) $(RC_RULES_ENV) INPUT_DB=$(GRT_DIR)/grt.odb $(LAYOUT_ROUTE) flow/detailed_route.tcl 2>&1 | tee $(@D)/route.log

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ENV  = RC_RULES_MAX=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
                RC_RULES_NOM=$(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre \
                RC_RULES_MIN=$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

FINAL_REPORTS = $(foreach period,$(REPORT_PERIODS),$(FINAL_DIR)/timing_func_$(period).txt) $(FINAL_DIR)/timing_shift.txt

final: $(FINAL_DIR)/final.odb $(FINAL_REPORTS)

$(FINAL_DIR)/inputs.sha256: FORCE $(ROUTE_DIR)/route.odb
	@python3 scripts/stamp.py $@ $(ROUTE_DIR)/route.odb $(FUNC_SDC) flow/finish.tcl $(FINISH_HOOK) \
	    $(ROUTE_FILES) $(FAST_LIB) -- LAYOUT_PERIOD=$(LAYOUT_PERIOD)

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha256
	$(CORNER_ENV) $(RC_RULES_ENV) INPUT_DB=$(ROUTE_DIR)/route.odb FINISH_HOOK=$(FINISH_HOOK) \
	    $(LAYOUT) flow/finish.tcl 2>&1 | tee $(@D)/final.log

# Extracted timing at the base and 90 MHz periods, and in shift mode
$(FINAL_DIR)/timing_func_%.txt: $(FINAL_DIR)/final.odb flow/final_report.tcl $(FUNC_SDC)
	$(CORNER_ENV) INPUT_DB=$< CLK_CORE_PERIOD=$* REPORT=$@ \
	    $(LAYOUT) flow/final_report.tcl 2>&1 | tee $(@D)/timing_func_$*.log

$(FINAL_DIR)/timing_shift.txt: $(FINAL_DIR)/final.odb flow/final_report.tcl $(SHIFT_SDC)
	$(CORNER_ENV) INPUT_DB=$< SDC_FILE=$(SHIFT_SDC) REPORT=$@ \
	    $(LAYOUT) flow/final_report.tcl 2>&1 | tee $(@D)/timing_shift.log

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# Cell layouts come from the kit, never from the flow's copy.
KLAYOUT_TECH   := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS       := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS       := $(KIT)/sky130_sram_macros/gds/$(SRAM).gds

gds: $(FINAL_DIR)/final.gds

$(FINAL_DIR)/gds_inputs.sha256: FORCE $(FINAL_DIR)/final.odb
	@python3 scripts/stamp.py $@ $(FINAL_DIR)/final.def flow/gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(SRAM_GDS) $(LAYOUT_LEFS)

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/gds_inputs.sha256
	KLAYOUT_TECH=$(KLAYOUT_TECH) LEF_FILES='$(LAYOUT_LEFS)' CELL_GDS_FILES='$(CELL_GDS) $(SRAM_GDS)' \
	    DEF_FILE=$(FINAL_DIR)/final.def GDS_FILE=$@.part DESIGN=$(DESIGN) \
	    python3 flow/gds.py 2>&1 | tee $(@D)/gds.log
	mv $@.part $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Views describe each revision at its own period: the base from the finish
# stage at 11.627 ns, the 90 MHz revision from the last ECO round at
# 11.111 ns. The netlist and the SPEF of each corner come with the layout.
# Each corner's timing model is written in a session of its own, from an
# SDC without the driving cells, so the fast view gets no slow delays.
BASE_PERIOD  := $(firstword $(REPORT_PERIODS))
VIEW_CORNERS := slow typical fast

view_libs_slow    = $(SLOW_LIB) $(SRAM_LIB)
view_libs_typical = $(TYPICAL_LIB) $(SRAM_LIB)
view_libs_fast    = $(FAST_LIB) $(SRAM_LIB)

# VIEWS target, folder, layout stem, period
define VIEWS
$(1): $(2)/$(DESIGN).lef $(2)/$(DESIGN)_func.sdc $(2)/$(DESIGN)_shift.sdc \
      $(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN)_$(corner).lib)

$(2)/$(DESIGN).lef $(2)/$(DESIGN)_func.sdc &: $(2)/$(3).odb flow/views.tcl $(FUNC_SDC)
	DESIGN=$(DESIGN) INPUT_DB=$(2)/$(3).odb RESULTS=$(2) CLK_CORE_PERIOD=$(4) LIB_FILES='$$(view_libs_slow)' \
	    SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(2)/$(3)_slow.spef MODE=func \
	    $$(LAYOUT) flow/views.tcl 2>&1 | tee $(2)/views_func.log

$(2)/$(DESIGN)_shift.sdc: $(2)/$(3).odb flow/views.tcl $(SHIFT_SDC)
	DESIGN=$(DESIGN) INPUT_DB=$(2)/$(3).odb RESULTS=$(2) CLK_CORE_PERIOD=$(4) LIB_FILES='$$(view_libs_slow)' \
	    SDC_FILE=$(SHIFT_SDC) SPEF_FILE=$(2)/$(3)_slow.spef MODE=shift \
	    $$(LAYOUT) flow/views.tcl 2>&1 | tee $(2)/views_shift.log

$(2)/model.sdc: $(FUNC_SDC)
	sed '/set_driving_cell/d' $$< > $$@

$(2)/$(DESIGN)_%.lib: $(2)/$(3).odb $(2)/model.sdc flow/timing_model.tcl
	DESIGN=$(DESIGN) INPUT_DB=$(2)/$(3).odb RESULTS=$(2) CLK_CORE_PERIOD=$(4) LIB_FILES='$$(view_libs_$$*)' \
	    SDC_FILE=$(2)/model.sdc SPEF_FILE=$(2)/$(3)_$$*.spef CORNER=$$* \
	    $$(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(2)/model_$$*.log
endef

$(eval $(call VIEWS,views,$(FINAL_DIR),final,$(BASE_PERIOD)))

# ------------------------------------------------------------------
# Pictures of the routed layout
# ------------------------------------------------------------------

# The open tools cannot read the layout tool's database, so both pictures
# are drawn from DEF.
route-pictures: $(FINAL_DIR)/routed.png $(GRT_DIR)/congestion.png

$(FINAL_DIR)/routed.png: $(FINAL_DIR)/final.odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LAYOUT_LEFS)' DEF_FILE=$(FINAL_DIR)/final.def IMAGE=$@ \
	    openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) flow/route_picture.tcl 2>&1 | tee $(@D)/routed_picture.log

$(GRT_DIR)/congestion.png: $(GRT_DIR)/grt.odb flow/congestion_picture.tcl $(FLOW_FILES)
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LAYOUT_LEFS)' DEF_FILE=$(GRT_DIR)/grt.def IMAGE=$@ \
	    openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) flow/congestion_picture.tcl 2>&1 | tee $(@D)/congestion_picture.log
