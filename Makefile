# ------------------------------------------------------------------
# Makefile  Build stages of the orthite_hdr block
# ------------------------------------------------------------------

SHELL         := bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

DESIGN    := orthite_hdr
FFT_WIDTH ?= 16
THREADS   ?= 4

# The level names the sign-off configuration and the layout settings. The
# block's own levels are orthite_hdr and its revisions; the compact
# derivative runs the same stages as orthite_hdr_compact (flow/compact.mk).
LEVEL    ?= $(DESIGN)
SETTINGS ?= flow/settings.tcl

# Every layout script sources the settings named here.
export LAYOUT_SETTINGS := $(SETTINGS)

# Synthesis times clk_core at the 90 MHz revision's 11.111 ns, so that it
# builds the adders of the twiddle multipliers, butterflies and cross-power
# products for the revision rather than as ripple chains that just meet
# 11.627 ns (run R08: the revision's last miss was such a chain). Every
# layout stage of the base stays at its own 11.627 ns (flow/flow.mk).
# The RTL freeze gate was a trial at 10.555 ns, the 90 MHz period less the
# 0.556 ns freeze margin (specification section 9, run R01); it is made
# again with
#   make place SYNTH_PERIOD=10.555 LAYOUT_PERIOD=10.555 BUILD=build/freeze_gate
# and is never the base's default.
SYNTH_PERIOD ?= 11.111

RTL_FILES    ?= $(shell python3 scripts/rtl_files.py files)
RTL_INC      ?= $(shell python3 scripts/rtl_files.py inc)
RESET_PORTS  := rst_core_n rst_apb_n
SCAN_OUTPUTS := scan_out

FUNC_SDC  := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

SIGNOFF_HOME   ?= /opt/signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
DESIGN_FILE    ?= design.json

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/sky130A/libs.ref

SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF     := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
CLOCK_GATE   := sky130_fd_sc_hd__sdlclkp_1

# Synthesis never picks probes, power-domain cells or delay cells, nor the
# latches and clock gates that only the wrappers instantiate. Scan and
# enable flops are left to the scan swap, which starts from plain flops.
# and2_0 is left out because its implant lies 0.16 um from the cell edge,
# which breaks npc.2 beside several neighbours (sign-off run S1).
DONT_USE := *__probe* *__lpflow_* *__macro_sparecell \
            *__dlygate* *__dlymetal* *__clkdlybuf* \
            *__dlx* *__dlr* *__dlclkp* \
            *__sdf* *__sedf* *__edf* *__dfbb* \
            *__and2_0

# ------------------------------------------------------------------
# Build folders
# ------------------------------------------------------------------

BUILD     ?= build/$(DESIGN)
LIB_DIR   := $(BUILD)/lib
LINT_DIR  := $(BUILD)/lint
SYNTH_DIR := $(BUILD)/synth
EQ_DIR    := $(BUILD)/eq
EARLY_DIR := $(BUILD)/early

# The SRAM view without the 0.04 ns pin limit, which no cell can meet
SRAM_LIB := $(LIB_DIR)/$(SRAM)_TT_1p8V_25C.lib

# The early check takes the placed layout once it exists.
PLACED_DEF   ?= $(BUILD)/place/placed.def
EARLY_LAYOUT  = $(firstword $(wildcard $(PLACED_DEF)) $(SYNTH_DIR)/synth.v)

include tools/flow.mk

# Layout stages
-include flow/flow.mk
-include flow/signoff.mk
-include flow/eco.mk
-include flow/stepping_b.mk
-include flow/metal_eco.mk
-include flow/spare_checks.mk
-include flow/compact.mk

.PHONY: all lint synth eq early run-pictures clean FORCE

all: lint synth eq

# ------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------

$(SRAM_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

# Each stage keeps a stamp of its inputs' content, which changes only when
# one of them does.
lint: $(LINT_DIR)/lint.log

$(LINT_DIR)/inputs.sha256: FORCE $(SRAM_LIB)
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(SLOW_LIB) $(SRAM_LIB) tools/flow.mk scripts/liberty_stubs.py \
	    -- FFT_WIDTH=$(FFT_WIDTH) 'RTL_INC=$(RTL_INC)'

$(LINT_DIR)/lint.log: $(LINT_DIR)/inputs.sha256
	python3 scripts/liberty_stubs.py $(LINT_DIR)/kit_cells.v $(SLOW_LIB):$(CLOCK_GATE) $(SRAM_LIB):$(SRAM)
	$(LINT) 2>&1 | tee $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/inputs.sha256: FORCE $(SRAM_LIB)
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk scripts/cells_by_unit.py \
	    $(SLOW_LIB) $(SRAM_LIB) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    -- FFT_WIDTH=$(FFT_WIDTH) SYNTH_PERIOD=$(SYNTH_PERIOD) 'RTL_INC=$(RTL_INC)' \
	       'RESET_PORTS=$(RESET_PORTS)' 'DONT_USE=$(DONT_USE)'

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	{ echo "set ::clk_core_period $(SYNTH_PERIOD)"; cat $(FUNC_SDC); } > $(SYNTH_DIR)/synth.sdc
	python3 scripts/cells_by_unit.py $@ $(SYNTH_DIR)/cells_by_unit.txt

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

eq: $(EQ_DIR)/eq.log

$(EQ_DIR)/inputs.sha256: FORCE $(SYNTH_DIR)/synth.v
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/stages \
	    $(EQ_JOB_TEMPLATE) tools/flow.mk scripts/drop_ports.py \
	    -- FFT_WIDTH=$(FFT_WIDTH) 'RTL_INC=$(RTL_INC)' 'SCAN_OUTPUTS=$(SCAN_OUTPUTS)'

# The checker runs in the real folder, with its inputs one level below it.
$(EQ_DIR)/eq.log: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	$(EQ_REFERENCE)
	python3 scripts/drop_ports.py $(SYNTH_DIR)/synth.v $(EQ_DIR)/in/netlist.v $(SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	($(EQUIVALENCE_CHECK)) 2>&1 | tee $@

# ------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------

early: $(EARLY_DIR)/early.log

$(EARLY_DIR)/inputs.sha256: FORCE $(EARLY_LAYOUT)
	@python3 scripts/stamp.py $@ $(EARLY_LAYOUT) $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) \
	    $(wildcard signoff/*.limits.toml) $(DESIGN_FILE) $(RTL_FILES)

$(EARLY_DIR)/early.log: $(EARLY_DIR)/inputs.sha256
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_LAYOUT) 2>&1 | tee $@

# ------------------------------------------------------------------
# Pictures kept under runs/
# ------------------------------------------------------------------

# The routed layout and the congestion map are drawn at 2,400 pixels;
# the copies kept with the run records are 640 pixels wide, in 256
# colours (ImageMagick's convert). The tree picture is kept as drawn.
# The compact level's copies are named with the prefix compact_.
PICTURE_PREFIX ?=

run-pictures: route-pictures tree-picture
	convert $(FINAL_DIR)/routed.png -resize 640x -colors 256 PNG8:runs/$(PICTURE_PREFIX)routed.png
	convert $(GRT_DIR)/congestion.png -resize 640x -colors 256 PNG8:runs/$(PICTURE_PREFIX)congestion.png
	cp $(FINAL_DIR)/tree.png runs/$(PICTURE_PREFIX)tree.png

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

clean:
	rm -rf $(BUILD)

FORCE:
