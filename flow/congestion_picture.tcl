# ------------------------------------------------------------------
# congestion_picture.tcl  Routing congestion map of the placed layout
# ------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The open router cannot read the layout tool's guides, so it routes the
# global-route stage's placement again under the same layer settings.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

gui::set_heatmap Routing rebuild
save_image -width 2400 \
    -display_option [list Nets/Signal false] \
    -display_option [list Nets/Clock false] \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    -display_option [list {Heat Maps/Routing Congestion} true] \
    $::env(IMAGE)
