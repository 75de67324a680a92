# ------------------------------------------------------------------
# Makefile  Unit tests of the FFT engine
# ------------------------------------------------------------------

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/fft
WIDTHS := 16 13
SEED   := 1

RTL := $(ROOT)/rtl/orthite_fft.sv \
       $(ROOT)/rtl/orthite_fft_stage.sv \
       $(ROOT)/rtl/orthite_fft_twiddle.sv \
       $(ROOT)/rtl/orthite_fft_twiddle8.sv
BENCH := $(CURDIR)/tb_orthite_fft.sv

.PHONY: all model vectors verilator sim clean

all: model verilator sim

model:
	python3 test_fft_model.py

vectors:
	$(foreach width,$(WIDTHS),python3 fft_vectors.py --width $(width) --seed $(SEED) --out $(BUILD)/w$(width) &&) true

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

VERILATE = verilator --binary --timing -j 4 --timescale 1ns/1ps -GWIDTH=$(1) \
           --top-module tb_orthite_fft -Mdir $(BUILD)/verilator_w$(1) $(RTL) $(BENCH) \
           > $(BUILD)/verilator_w$(1).log
RUN_VERILATED = $(BUILD)/verilator_w$(1)/Vtb_orthite_fft \
                +stimulus=$(BUILD)/w$(1)/stimulus.txt +expected=$(BUILD)/w$(1)/expected.txt

verilator: vectors
	$(foreach width,$(WIDTHS),$(call VERILATE,$(width)) && $(call RUN_VERILATED,$(width)) &&) true

# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

include $(ROOT)/tools/fft_unit.mk

sim: vectors
	$(foreach width,$(WIDTHS),$(call FFT_UNIT_SIM,$(width)) &&) true

clean:
	rm -rf $(BUILD)/w* $(BUILD)/verilator_w*
