# ------------------------------------------------------------------
# timing_model.tcl  Liberty view of the block at one corner
# ------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)

set results $::env(RESULTS)
set design  $::env(DESIGN)
set corner  $::env(CORNER)

# One corner a session, because a session with several gives the fast
# view the slow clock-to-output.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# The constraints are read without set_driving_cell, which would count the
# clock driver into every arc of the model.
set ::clock_tree_built 1
set ::clk_core_period  $::env(CLK_CORE_PERIOD)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
