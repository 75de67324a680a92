# ------------------------------------------------------------------
# Makefile  Smoke bench of the top and the register crossings
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctl/top
SEED  := 1

PACKAGE := $(ROOT)/rtl/orthite_pkg.sv
RTL     := $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard $(ROOT)/rtl/*.sv)) $(wildcard $(ROOT)/tb/models/*.v)
REGS    := $(PACKAGE) $(addprefix $(ROOT)/rtl/,orthite_regs.sv orthite_sync.sv orthite_reset_sync.sv)
MODEL   := $(wildcard $(ROOT)/model/orthite_model/*.py)

# Two tiles with a pause between windows, then eight back to back
SMOKE     := +data=$(BUILD)/data +tiles=2 +gap=3000
SUSTAINED := +data=$(BUILD)/data +tiles=8

# Register crossings at the functional clocks, a faster and a slower core
CLOCKS := 11.627 7.1 23.7

.PHONY: all data verilator sim clean

all: verilator sim

# ------------------------------------------------------------------
# Data
# ------------------------------------------------------------------

data: $(BUILD)/data/beats.hex

$(BUILD)/data/beats.hex: make_top_data.py $(MODEL)
	python3 make_top_data.py --out $(BUILD)/data --tiles 8

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style

verilator: data
	$(VERILATOR) --top-module top_smoke_tb -Mdir $(BUILD)/verilator -o top_smoke_tb \
	  $(RTL) top_smoke_tb.sv > $(BUILD)/verilator.log
	$(VERILATOR) --top-module regs_tb -Mdir $(BUILD)/verilator_regs -o regs_tb \
	  $(REGS) regs_tb.sv > $(BUILD)/verilator_regs.log
	$(BUILD)/verilator/top_smoke_tb $(SMOKE)
	$(BUILD)/verilator/top_smoke_tb $(SUSTAINED)
	for period in $(CLOCKS); do $(BUILD)/verilator_regs/regs_tb +period_ns=$$period || exit 1; done

# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

include $(ROOT)/tools/top_unit.mk

sim: data
	$(call TOP_UNIT_SIM,top_smoke_tb,$(RTL) top_smoke_tb.sv,$(SMOKE))
	$(call TOP_UNIT_SIM,top_smoke_tb,$(RTL) top_smoke_tb.sv,$(SUSTAINED))
	$(call TOP_UNIT_SIM,regs_tb,$(REGS) regs_tb.sv,+period_ns=11.627)

clean:
	rm -rf $(BUILD)/data $(BUILD)/verilator $(BUILD)/verilator_regs $(BUILD)/*.log
