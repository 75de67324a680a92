# ------------------------------------------------------------------
# top_unit.mk  Simulator command line of the top smoke bench
# ------------------------------------------------------------------

# $(call TOP_UNIT_SIM,TOP,FILES,PLUSARGS) runs one four-state bench.
TOP_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) --top $(1) $(2) $(3)
