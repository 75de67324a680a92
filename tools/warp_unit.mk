# ------------------------------------------------------------------
# warp_unit.mk  Simulator command line of the warp unit bench
# ------------------------------------------------------------------

# $(call WARP_UNIT_SIM,VECTORS,PLUSARGS) runs the four-state bench once.
WARP_UNIT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --seed $(SEED) \
                -GMAX_TILES=$(MAX_TILES) --top tb_warp_blend $(RTL) $(BENCH) \
                +vectors=$(1) $(2)
