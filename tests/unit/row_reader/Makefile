# ------------------------------------------------------------------
# Makefile  Unit tests of the row reader
# ------------------------------------------------------------------

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/pix/row_reader
SEED   := 1
WIDTHS := 16 13

RTL   := $(ROOT)/rtl/orthite_pkg.sv $(ROOT)/rtl/orthite_row_reader.sv
BENCH := $(CURDIR)/tb_row_reader.sv
MODEL := $(wildcard $(ROOT)/model/orthite_model/*.py)
SCENES := $(wildcard $(ROOT)/tests/cases/scenes/*)

# Whole buffer written with every engine slot offered, then started
# 448 beats into the window, where the reader must never wait. Both are
# held to the pass budget of 1,088 cycles.
FULL  := +grant=100 +lead=1600 +pass_limit=1088 +seed=$(SEED)
PACED := +grant=100 +lead=448 +pass_limit=1088 +seed=$(SEED)

# Paced behind an input with gaps while a third of the slots go
# elsewhere, and started with the first beat so every row is waited for
GAPS  := +grant=66 +gap=30 +lead=448 +rounds=5 +seed=$(SEED)
FIRST := +grant=100 +gap=0 +lead=0 +seed=$(SEED)

RUNS := FULL PACED GAPS FIRST

.PHONY: all vectors verilator sim clean

all: verilator sim

# ------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------

vectors: $(foreach width,$(WIDTHS),$(BUILD)/w$(width)/samples.hex)

$(BUILD)/w%/samples.hex: make_vectors.py $(MODEL) $(SCENES)
	python3 make_vectors.py --out $(BUILD)/w$* --width $* --seed $*

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

verilator: vectors
	set -e; for width in $(WIDTHS); do \
	  verilator --binary --timing -j 4 --timescale 1ns/1ps --assert -GWIDTH=$$width \
	    --top-module tb_row_reader -Mdir $(BUILD)/verilator$$width -o tb_row_reader \
	    $(RTL) $(BENCH) > $(BUILD)/verilator$$width.log; \
	  $(foreach run,$(RUNS),$(BUILD)/verilator$$width/tb_row_reader +vectors=$(BUILD)/w$$width $($(run));) \
	done

# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

include $(ROOT)/tools/row_reader_unit.mk

sim: vectors
	set -e; for width in $(WIDTHS); do \
	  $(foreach run,$(RUNS),$(call ROW_READER_UNIT_SIM,$$width,$($(run)));) \
	done

clean:
	rm -rf $(BUILD)/w* $(BUILD)/verilator*
