# ------------------------------------------------------------------
# Makefile  Unit tests of the HDR output and status queue
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/pix/output
SEED  := 1

RTL   := $(ROOT)/rtl/orthite_output.sv
BENCH := $(CURDIR)/tb_output.sv

# Full throughput without back-pressure, random gaps and stalls of
# single cycles and of runs, and a status port blocked long enough for
# the queue to fill and hold the next tile. The status push comes two
# cycles after the last pixel (the sequencer's timing) or one cycle
# after it (the warp's done pulse).
STEADY  := +tiles=6 +seed=$(SEED)
STALLS  := +tiles=12 +gap=20 +hdr_stall=40 +sts_stall=50 +seed=$(SEED)
RUNS    := +tiles=12 +gap=20 +hdr_stall=40 +sts_stall=50 +stall_run=16 +seed=$(SEED)
BLOCKED := +tiles=8 +gap=5 +hdr_stall=10 +sts_block=6000 +push_delay=1 +seed=$(SEED)
EARLY   := +tiles=8 +gap=5 +hdr_stall=10 +sts_block=6000 +push_delay=0 +seed=$(SEED)

.PHONY: all verilator sim clean

all: verilator sim

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --assert --top-module tb_output \
	  -Mdir $(BUILD)/verilator -o tb_output $(RTL) $(BENCH) > $(BUILD)/verilator.log
	$(BUILD)/verilator/tb_output $(STEADY)
	$(BUILD)/verilator/tb_output $(STALLS)
	$(BUILD)/verilator/tb_output $(RUNS)
	$(BUILD)/verilator/tb_output $(BLOCKED)
	$(BUILD)/verilator/tb_output $(EARLY)

# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

include $(ROOT)/tools/output_unit.mk

sim:
	$(call OUTPUT_UNIT_SIM,$(STEADY))
	$(call OUTPUT_UNIT_SIM,$(STALLS))
	$(call OUTPUT_UNIT_SIM,$(RUNS))
	$(call OUTPUT_UNIT_SIM,$(BLOCKED))
	$(call OUTPUT_UNIT_SIM,$(EARLY))

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/verilator.log
