# ------------------------------------------------------------------
# corners.tcl  Opens a stage's database at both corners
# ------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)
source $::env(LAYOUT_OPTIONS)

# Setup is repaired at the slow corner and hold at the fast one, so both
# are loaded. The SRAM has a typical view only, which serves both.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

# Port budgets count from the mean clock arrival once a tree is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set ::clk_core_period $::env(CLK_CORE_PERIOD)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]
