# ------------------------------------------------------------------
# fft_unit.mk  Simulator command line of the FFT unit bench
# ------------------------------------------------------------------

# $(call FFT_UNIT_SIM,WIDTH) runs the bench at one FFT width.
FFT_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) -GWIDTH=$(1) \
               --top tb_orthite_fft $(RTL) $(BENCH) \
               +stimulus=$(BUILD)/w$(1)/stimulus.txt +expected=$(BUILD)/w$(1)/expected.txt
