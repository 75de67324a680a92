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

# ------------------------------------------------------------------
# Last repairs on the routed wires
# ------------------------------------------------------------------

# Early clk_core sinks get delay buffers (flow/clock_balance.tcl), and
# slew is repaired on the extraction: a net that global routing read
# under the limit can come out over it once routed (run R14). Only the
# new and resized cells move, and only their nets are routed again.
extract_parasitics -ext_model_file $::env(RC_RULES_MAX)
write_spef $results/route_slow.spef
read_spef -corner slow $results/route_slow.spef

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

if {$sink_routed_limit > 0} {
    source flow/clock_balance.tcl
    balance_routed_sinks $sink_routed_limit $sram_delay_cells
    read_spef -corner slow $results/route_slow.spef
}
# The scan enable and test mode are freed, as at global route, so that
# their nets' slew is repaired too: under the functional case analysis
# they are constants, which sign-off still judges (run R18).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $routed_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts "cells added or resized on the routed wires: [llength $changed]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -verbose
if {[llength $changed]} {
    detailed_route {*}$route_args
}

write_db  $results/route.odb
write_def $results/route.def
