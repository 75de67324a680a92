# ------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a layout DEF
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Taps, fill and decap have no function, and their models would only
# slow the gate-level runs.
write_verilog -remove_cells {*__tapvpwrvgnd_* *__fill_* *__decap_*} $::env(NETLIST)
