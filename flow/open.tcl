# ------------------------------------------------------------------
# open.tcl  Opens a stage's database with timing views
# ------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

set ::clk_core_period $::env(CLK_CORE_PERIOD)
# A constraint that matches nothing stops the stage. The reader only warns,
# so its messages are captured and searched.
set sdc_log [file join [file dirname $::env(INPUT_DB)] read_sdc_[pid].log]
tee -quiet -file $sdc_log [list read_sdc $::env(SDC_FILE)]
set sdc_channel [open $sdc_log]
set sdc_messages [read $sdc_channel]
close $sdc_channel
file delete $sdc_log
if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing|is empty).*$} $sdc_messages unmatched]} {
    error "constraint matches nothing: $unmatched"
}
source $::env(RC_FILE)

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]
