# ------------------------------------------------------------------
# output_unit.mk  Simulator command line of the output unit bench
# ------------------------------------------------------------------

# $(call OUTPUT_UNIT_SIM,PLUSARGS) runs the four-state bench once.
OUTPUT_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) \
                  --top tb_output $(RTL) $(BENCH) $(1)
