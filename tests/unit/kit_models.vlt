// ------------------------------------------------------------------
// kit_models.vlt  Verilator waivers for the kit cell models
// ------------------------------------------------------------------

`verilator_config

// The clock gate model holds its enable in a latch on purpose.
lint_off -rule LATCH -file "*sky130_fd_sc_hd__sdlclkp_1.v"
