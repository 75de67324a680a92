# ------------------------------------------------------------------
# route_picture.tcl  Picture of the routed layout
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The grid on met5 and the supply nets are hidden, so the signal routes
# stay visible over the macros.
save_image -width 2400 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    -display_option [list Layers/met5 false] \
    $::env(IMAGE)
