# ------------------------------------------------------------------
# detailed_route.tcl  Detailed route on the global route guides
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# The router stays on met1 to met4, because met5 carries only the grid.
detailed_route \
    -bottom_routing_layer    [lindex [split $signal_layers -] 0] \
    -top_routing_layer       [lindex [split $signal_layers -] 1] \
    -output_drc              $results/route_drc.rpt \
    -droute_end_iter         $droute_end_iter

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db  $results/route.odb
write_def $results/route.def
