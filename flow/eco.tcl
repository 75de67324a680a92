# ------------------------------------------------------------------
# eco.tcl  Timing ECO round on the routed base
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The setup margin is the level's (eco_setup_margin in the settings). The
# hold margin covers the gap between these parasitics and the sign-off
# extraction of the rerouted nets.
set eco_hold_margin  0.030

# Moves by round. Round 1 sizes and buffers logic only, with every
# register and the clock tree held. Round 2 answers what round 1 left
# (run R08): ripple-carry chains of full adders behind registers of drive
# 1 and 2, which sizing of the chain alone cannot reach. It may also size
# registers, swap like pins and copy gates, and it prices area low,
# because the share of touched instances binds this revision, not area.
# Round 3 may also move cells along late paths to legal places.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set round_moves {
    1 {size_registers 0 pin_swap 0 clone 0 area_per_period 0  copy_registers off moves 0}
    2 {size_registers 1 pin_swap 1 clone 1 area_per_period 20 copy_registers any moves 0}
    3 {size_registers 1 pin_swap 1 clone 1 area_per_period 20 copy_registers any moves 1}
}
if {![dict exists $round_moves $round]} {
    error "ECO round $round has no moves in flow/eco.tcl"
}
set moves [dict get $round_moves $round]
puts "ECO round $round: $moves"

# ------------------------------------------------------------------
# Base timing
# ------------------------------------------------------------------

read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

write_summary $results/before.txt "Routed base, clk_core at $::clk_core_period ns, extracted parasitics"

# ------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------

# Master and place of every cell, to find what the repair changed
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Holds of an earlier round are stored in its database: start clear.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# The clock tree is frozen. Its nets and their drivers are kept out of
# the repair, and so are the registers, whose size sets the tree's loads.
set frozen_nets 0
set frozen_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    incr frozen_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set_dont_touch [get_cells [[$iterm getInst] getName]]
        incr frozen_cells
    }
}
if {![dict get $moves size_registers]} {
    foreach register [all_registers -cells] {
        set_dont_touch $register
        incr frozen_cells
    }
}
puts "frozen: $frozen_nets clock nets, $frozen_cells clock cells and registers"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Sizing and buffering, with pin swaps and copied gates where the round
# allows them. Remapped cones, removed buffers and moves of other cells
# would all touch cells that the round leaves alone, and the last gasp of
# the repair may change the clock tree. The repair changes the cells of
# failing paths alone: sizing the whole design for slack and area touched
# 2,769 instances (5.73%) of one base (run R18). The layout tool's own
# options stand in tools/layout_options.tcl.
if {[dict get $moves area_per_period] > 0} {
    tool_area_per_period [dict get $moves area_per_period]
}
set options [list -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp]
if {![dict get $moves pin_swap]} {
    lappend options -skip_pin_swap
}
if {![dict get $moves clone]} {
    lappend options -skip_gate_cloning
}
lappend options {*}[tool_eco_setup_options [dict get $moves copy_registers] [dict get $moves moves]]
repair_design
repair_timing -setup {*}$options


# Hold covers the shift paths as well, as in the base flow.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_eco_hold_options]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------

set changed_cells {}
set locked_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked_cells $inst
        }
    } else {
        lappend changed_cells $inst
    }
}
puts "changed cells: [llength $changed_cells]"

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing of touched nets
# ------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires and is routed
# again. All other wires stay as the base has them.
set touched_nets {}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
    }
}
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets to route again: [dict size $touched_nets]"

global_route -end_incremental -verbose

# The router runs in every round: a repair may take its own change back
# and still leave the nets it tried without wires.
detailed_route \
    -bottom_routing_layer    [lindex [split $signal_layers -] 0] \
    -top_routing_layer       [lindex [split $signal_layers -] 1] \
    -output_drc              $results/eco_route_drc.rpt \
    -droute_end_iter         $droute_end_iter

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $results/eco_antenna.rpt
drt::check_drc -output_file $results/eco_drc.rpt
set drc_markers [llength [regexp -all -inline -line {^violation type:} [exec cat $results/eco_drc.rpt]]]
puts "router DRC markers: $drc_markers"

# ------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------

write_db  $results/eco.odb
write_def $results/eco.def

set physical_cells {}
foreach pattern $physical_only_cells {
    foreach cell [get_lib_cells -quiet */$pattern] {
        lappend physical_cells [get_name $cell]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $results/eco.v

# ------------------------------------------------------------------
# Parasitics and timing after the round
# ------------------------------------------------------------------

foreach {corner rules} [list slow $::env(RC_RULES_MAX) typical $::env(RC_RULES_NOM) fast $::env(RC_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $results/eco_$corner.spef
}
read_spef -corner slow $results/eco_slow.spef
read_spef -corner fast $results/eco_fast.spef

write_summary $results/after.txt "ECO round, clk_core at $::clk_core_period ns, extracted parasitics" \
    [list [list "changed cells" [llength $changed_cells]] \
          [list "nets routed again" [dict size $touched_nets]] \
          [list "router DRC markers" $drc_markers]]
