# ------------------------------------------------------------------
# views.tcl  Abstract and written constraints of the final block
# ------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)

set results $::env(RESULTS)
set design  $::env(DESIGN)
set mode    $::env(MODE)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
set ::clk_core_period  $::env(CLK_CORE_PERIOD)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The written file is flat and names the reference register of each port
# budget, so it needs no helper outside the block.
write_sdc -no_timestamp $results/${design}_$mode.sdc

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
