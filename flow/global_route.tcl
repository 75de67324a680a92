# ------------------------------------------------------------------
# global_route.tcl  Global route, antennas and repair on routes
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Layer capacity
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

tee -file $results/overflow_first.txt \
    [list global_route -congestion_report_file $results/congestion.rpt -verbose]

estimate_parasitics -global_routing
write_summary $results/grt_first.txt "Global route before repair, clk_core at $::clk_core_period ns"

# ------------------------------------------------------------------
# Timing repair on global routes
# ------------------------------------------------------------------

# Shift paths get hold repair with the functional ones, and setup repair
# keeps the logic of synthesis, as after the tree.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Repair on global routes prices wires by the slow extraction rules, so
# that its slack foretells extraction's. The rules serve hold at the fast
# corner too; their wires are slower than the fast extraction's, which
# the hold margin covers.
global_route -start_incremental
tool_extraction_rules $cts_rc_rules
estimate_parasitics -global_routing

# The regional tree's leaves are balanced once more on global routes,
# which read the tree's wires closer to extraction than placement does.
if {$::env(CLOCK_TREE) eq "regional"} {
    source flow/clock_leaves.tcl
    source flow/clock_regions.tcl
    delay_early_leaves $regional_route_early_limit $sram_delay_cells -global_routing leaf_route_delay 1
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Setup repair can hang logic straight on an input port's net beside its
# buffer, and the repair after the tree can remove a port's buffer
# altogether (apb_penable of the compact base); such logic loads get a
# port buffer again. Registers on a port's net are left as they are, and
# a port buffer that hold repair made a delay buffer still counts.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} [$master getName]] || [$master isSequential]} continue
        lappend logic [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $logic]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $logic \
        -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers \
        -location [list [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}]]
    incr port_buffers
}
puts "input ports buffered again: $port_buffers"

repair_design -slew_margin $route_slew_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
tee -file $results/overflow.txt \
    [list global_route -end_incremental -verbose]

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The incremental route keeps the first routes where it can. Where it
# leaves overflow, the nets are routed again from scratch once, with more
# rounds of rip-up and reroute than the default 50.
regexp -line {^Total\s.*/\s*(\d+)\s*$} [exec cat $results/overflow.txt] -> overflow
if {$overflow > 0} {
    tee -file $results/overflow.txt \
        [list global_route -congestion_report_file $results/congestion.rpt -allow_congestion \
             -congestion_iterations $grt_reroute_iterations -verbose]
    regexp -line {^Total\s.*/\s*(\d+)\s*$} [exec cat $results/overflow.txt] -> overflow
}

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
    error "global route ends with $overflow tracks of overflow, see $results/congestion.rpt"
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas

# ------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------

estimate_parasitics -global_routing
write_summary $results/grt.txt "Global route stage, clk_core at $::clk_core_period ns, global-route parasitics"

write_db  $results/grt.odb
write_def $results/grt.def
