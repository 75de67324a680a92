# ------------------------------------------------------------------
# Makefile  Unit tests of the warp and blend unit
# ------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/warp
SEED  := 1
TILES := 32

RTL   := $(ROOT)/rtl/orthite_pkg.sv $(ROOT)/rtl/orthite_warp_blend.sv
BENCH := $(CURDIR)/tb_warp_blend.sv
MODEL := $(wildcard $(ROOT)/model/orthite_model/*.py)

# Largest vector set, the shift sweep
MAX_TILES := 300

# Stall and hold-off percentages of each run
RUNS := stall=0,hold=0 stall=40,hold=50 stall=90,hold=20

.PHONY: all vectors verilator sim clean

all: verilator sim

# ------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------

vectors: $(BUILD)/random/expected.hex $(BUILD)/sweep/expected.hex

$(BUILD)/random/expected.hex: make_vectors.py $(MODEL)
	PYTHONPATH=$(ROOT)/model python3 make_vectors.py --out $(BUILD)/random \
	  --tiles $(TILES) --seed $(SEED)

$(BUILD)/sweep/expected.hex: make_vectors.py $(MODEL)
	PYTHONPATH=$(ROOT)/model python3 make_vectors.py --out $(BUILD)/sweep \
	  --sweep --seed $(SEED)

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

verilator: vectors
	verilator --binary --timing -j 4 --timescale 1ns/1ps --assert \
	  -GMAX_TILES=$(MAX_TILES) --top-module tb_warp_blend \
	  -Mdir $(BUILD)/verilator -o tb_warp_blend $(RTL) $(BENCH) > $(BUILD)/verilator.log
	set -e; for run in $(RUNS); do \
	  $(BUILD)/verilator/tb_warp_blend +verilator+seed+$(SEED) +vectors=$(BUILD)/random \
	    $$(echo +$$run | sed 's/,/ +/g'); \
	done
	$(BUILD)/verilator/tb_warp_blend +verilator+seed+$(SEED) +vectors=$(BUILD)/sweep \
	  +stall=30 +hold=30

# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

include $(ROOT)/tools/warp_unit.mk

sim: vectors
	set -e; for run in $(RUNS); do \
	  $(call WARP_UNIT_SIM,$(BUILD)/random,$$(echo +$$run | sed 's/,/ +/g')); \
	done
	$(call WARP_UNIT_SIM,$(BUILD)/sweep,+stall=0 +hold=0)

clean:
	rm -rf $(BUILD)/random $(BUILD)/sweep $(BUILD)/verilator $(BUILD)/verilator.log
