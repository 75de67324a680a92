# ------------------------------------------------------------------
# Makefile  Unit tests of the cross-power unit
# ------------------------------------------------------------------

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/xp/cross_power
WIDTHS := 16 13
SEED   := 1

RTL   := $(ROOT)/rtl/orthite_pkg.sv $(ROOT)/rtl/orthite_rsqrt_rom.sv $(ROOT)/rtl/orthite_cross_power.sv
BENCH := $(CURDIR)/tb_cross_power.sv

.PHONY: all vectors verilator sim clean

all: verilator sim

vectors:
	$(foreach width,$(WIDTHS),python3 make_vectors.py --width $(width) --seed $(SEED) --out $(BUILD)/w$(width) &&) true

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

# The bench drives the design with nonblocking assignments from its
# initial block to avoid races at the clock edge.
VERILATE = verilator --binary --timing -j 4 --timescale 1ns/1ps --assert -Wno-INITIALDLY \
           -GWIDTH=$(1) --top-module tb_cross_power -Mdir $(BUILD)/verilator_w$(1) $(RTL) $(BENCH) \
           > $(BUILD)/verilator_w$(1).log
RUN_VERILATED = $(BUILD)/verilator_w$(1)/Vtb_cross_power +verilator+seed+$(SEED) +data=$(BUILD)/w$(1)

verilator: vectors
	$(foreach width,$(WIDTHS),$(call VERILATE,$(width)) && $(call RUN_VERILATED,$(width)) &&) true

# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

include $(ROOT)/tools/cross_power_unit.mk

sim: vectors
	$(foreach width,$(WIDTHS),$(call CROSS_POWER_UNIT_SIM,$(width)) &&) true

clean:
	rm -rf $(BUILD)/w* $(BUILD)/verilator_w*
