# ------------------------------------------------------------------
# picture.tcl  Layout picture of a stage's DEF
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Routing layers and the grid are hidden, so the cells stay visible.
set options {}
foreach control {Layers/li1 Layers/met1 Layers/met2 Layers/met3 Layers/met4 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options $::env(IMAGE)
