# ------------------------------------------------------------------
# input_unit.mk  Simulator command line of the input unit bench
# ------------------------------------------------------------------

# $(call INPUT_UNIT_SIM,PLUSARGS) runs the four-state bench once.
INPUT_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) \
                 --top tb_input $(RTL) $(BENCH) $(1)
