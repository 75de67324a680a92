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
set route_args [list \
    -bottom_routing_layer    [lindex [split $signal_layers -] 0] \
    -top_routing_layer       [lindex [split $signal_layers -] 1] \
    -output_drc              $results/route_drc.rpt \
    -droute_end_iter         $droute_end_iter]
detailed_route {*}$route_args

# Early clk_core sinks on the routed wires (flow/clock_balance.tcl)
if {$sink_routed_limit > 0} {
    source flow/clock_balance.tcl
    balance_routed_sinks $sink_routed_limit $sram_delay_cells $::env(RC_RULES_MAX) \
        $results/route_slow.spef $route_args
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db  $results/route.odb
write_def $results/route.def
