# ------------------------------------------------------------------
# open.tcl  Opens a stage's database with timing views
# ------------------------------------------------------------------

source flow/settings.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

set ::clk_core_period $::env(CLK_CORE_PERIOD)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]
