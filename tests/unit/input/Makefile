# ------------------------------------------------------------------
# Makefile  Unit tests of the window input
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/pix/input
SEED  := 1

RTL   := $(ROOT)/rtl/orthite_pkg.sv $(ROOT)/rtl/orthite_input.sv
BENCH := $(CURDIR)/tb_input.sv
MODEL := $(wildcard $(ROOT)/model/orthite_model/*.py)

# Every framing case with source gaps, pacing and late buffer release,
# then back-to-back good windows, timed
FRAMING := +vectors=$(BUILD)/framing +gap=20 +release=3000 +paced=1 +seed=$(SEED)
STEADY  := +vectors=$(BUILD)/steady +gap=0 +release=0 +paced=0 +seed=$(SEED)

.PHONY: all vectors verilator sim clean

all: verilator sim

# ------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------

vectors: $(BUILD)/framing/beats.hex $(BUILD)/steady/beats.hex

$(BUILD)/framing/beats.hex: make_vectors.py $(MODEL)
	python3 make_vectors.py --out $(BUILD)/framing --stream framing --seed 1

$(BUILD)/steady/beats.hex: make_vectors.py $(MODEL)
	python3 make_vectors.py --out $(BUILD)/steady --stream steady --seed 2

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

verilator: vectors
	verilator --binary --timing -j 4 --timescale 1ns/1ps --assert --top-module tb_input \
	  -Mdir $(BUILD)/verilator -o tb_input $(RTL) $(BENCH) > $(BUILD)/verilator.log
	$(BUILD)/verilator/tb_input $(FRAMING)
	$(BUILD)/verilator/tb_input $(STEADY)

# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

include $(ROOT)/tools/input_unit.mk

sim: vectors
	$(call INPUT_UNIT_SIM,$(FRAMING))
	$(call INPUT_UNIT_SIM,$(STEADY))

clean:
	rm -rf $(BUILD)/framing $(BUILD)/steady $(BUILD)/verilator $(BUILD)/verilator.log
