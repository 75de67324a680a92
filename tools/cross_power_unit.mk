# ------------------------------------------------------------------
# cross_power_unit.mk  Simulator command line of the cross-power bench
# ------------------------------------------------------------------

# $(call CROSS_POWER_UNIT_SIM,WIDTH) runs the bench at one FFT width.
CROSS_POWER_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) -GWIDTH=$(1) \
                       --top tb_cross_power $(RTL) $(BENCH) +data=$(BUILD)/w$(1) \
                       > $(BUILD)/sim_w$(1).log && tail -n 1 $(BUILD)/sim_w$(1).log
