# ------------------------------------------------------------------
# peak_unit.mk  Simulator command line of the peak bench
# ------------------------------------------------------------------

# $(call PEAK_UNIT_SIM,WIDTH) runs the bench at one FFT width.
PEAK_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) -GWIDTH=$(1) \
                --top tb_peak $(RTL) $(BENCH) +data=$(BUILD)/w$(1) \
                > $(BUILD)/sim_w$(1).log && tail -n 1 $(BUILD)/sim_w$(1).log
