# ------------------------------------------------------------------
# layout_options.tcl  Commands and options of the layout tool's own
# ------------------------------------------------------------------

# The layout scripts keep to OpenROAD's commands and options. Where they
# need one that only this tool has, they call one of the procedures
# below, which says what it stands for; flow/corners.tcl sources this
# file (LAYOUT_OPTIONS in tools/layout.mk).

# Parasitic estimates priced by the kit's extraction rules
proc tool_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Estimates back to the plain wire values of set_wire_rc and set_layer_rc
proc tool_plain_estimates {} {
    set_estimate_model openroad
}

# Options of clock_tree_synthesis: a bound on the skew that the tree
# builder may spend on timing, and copies of the clock gates
proc tool_tree_options {max_skew clone_gates} {
    set options [list -max_skew $max_skew]
    if {$clone_gates} {
        lappend options -clone_clock_gates
    }
    return $options
}

# Options of an ECO round's setup repair: no logic rebuilt, no new
# placement of a crowded die, the cells of failing paths alone, copies of
# registers as the round allows, and cell moves only where it allows them
proc tool_eco_setup_options {copy_registers cell_moves} {
    set options [list -skip_remap -skip_placing_again -few_cells -copy_registers $copy_registers]
    if {!$cell_moves} {
        lappend options -skip_cell_moves
    }
    return $options
}

# Option of an ECO round's hold repair: nothing kept in hand at the ends
# that meet the hold margin
proc tool_eco_hold_options {} {
    return [list -hold_missed_only]
}

# Share of area that 1% of period is worth to setup repair
proc tool_area_per_period {percent} {
    set_opt_config -area_per_period $percent
}

# Option of the metal ECO's route: antenna cures by metal bridges alone,
# since no cell may be added
proc tool_metal_route_options {} {
    return [list -bridge_antennas]
}
