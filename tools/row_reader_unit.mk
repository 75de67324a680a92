# ------------------------------------------------------------------
# row_reader_unit.mk  Simulator command line of the row reader bench
# ------------------------------------------------------------------

# $(call ROW_READER_UNIT_SIM,WIDTH,PLUSARGS) runs the four-state bench once.
ROW_READER_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) -GWIDTH=$(1) \
                      --top tb_row_reader $(RTL) $(BENCH) +vectors=$(BUILD)/w$(1) $(2)
