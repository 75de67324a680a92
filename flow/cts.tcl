# ------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair and legalization
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/summary.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The SRAM clock pins stay on clk_core and become leaves of the register
# tree, balanced with the flops. Each capture gate in a wrapper is a sink
# too, so the read data registers follow their macro.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

clock_tree_synthesis \
    -root_buf  $cts_root_buffer \
    -buf_list  $cts_buffers \
    -max_skew  $cts_max_skew

# ------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------

# The port budgets are read again against the mean register arrival of
# the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The scan enable and test mode are freed, so the shift paths from each
# flop to the next scan input get hold repair with the functional ones.
unset_case_analysis [get_ports {scan_en scan_mode}]

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold  -hold_margin  $hold_margin

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------

estimate_parasitics -placement

write_summary $results/cts.txt "Clock tree stage, clk_core at $::clk_core_period ns, placement parasitics"
write_clock_report $results/clock_tree.txt

write_db  $results/cts.odb
write_def $results/cts.def
