# ------------------------------------------------------------------
# def_to_db.tcl  Database of a DEF layout
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
