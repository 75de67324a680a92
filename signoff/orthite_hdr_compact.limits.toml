# ------------------------------------------------------------------
# orthite_hdr_compact.limits.toml  Specification limits of the compact derivative
# ------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000                  # twice the planned 38,000

[limits]
ir_drop_pct = 3                # per rail, with 5 mW per SRAM

[routing]
top_layer        = "met4"      # signals on met1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0 }

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# 86 MHz base, setup uncertainty 3% of the period
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 11.627
uncertainty_ns = [0.050, 0.349]

[[timing.clock]]
name           = "clk_apb"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.050, 0.600]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.050, 1.200]

# ------------------------------------------------------------------
# Port budgets, as a share of each port's clock period
# ------------------------------------------------------------------

[[timing.port]]
name       = "pix_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name       = "hdr_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name       = "sts_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name       = "apb_p*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------
# Throughput and latency, from the testbench's workload run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_tile"
max    = 4352

[[goal]]
figure = "bench_latency_cycles"
max    = 3500

# ------------------------------------------------------------------
# Outline of the derivative
# ------------------------------------------------------------------

# Rectangle at 1.6:1, long edge south, about 55% starting utilization,
# 16% less die than the base's 7,275,638 um2
[[goal]]
figure = "die_area_um2"
max    = 6100000
