# ------------------------------------------------------------------
# clock_leaves.tcl  Register mean and early leaves of clk_core
# ------------------------------------------------------------------

# Mean slow arrival at the register clock pins of clk_core
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        if {[string match *__sdlclkp_* [get_property [get_property $inst liberty_cell] name]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

# Arrivals of a leaf's clk_core registers against the register mean
proc leaf_offsets {leaf} {
    global register_mean_now core_clock_pins
    set offsets {}
    foreach output [$leaf getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
            # The database escapes the brackets of bus bits, the timer does not.
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $core_clock_pins [string map {\\ {}} $name]]} continue
            set pin [get_pins $name]
            lappend offsets [expr {[get_property $pin arrival_max_rise] - $register_mean_now}]
        }
    }
    return $offsets
}

# Every cell that drives clk_core register clock pins: leaf buffers,
# buffers at the head of a small gated net, and clock gates
proc clock_leaves {} {
    global block
    set leaves {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        if {[string match *__sdlclkp_* [get_property [get_property $inst liberty_cell] name]]} continue
        foreach source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set leaf [$block findInst [get_full_name [$source instance]]]
            if {$leaf ne "NULL"} {
                dict set leaves [$leaf getName] $leaf
            }
        }
    }
    lsort -dictionary -index 0 -stride 2 $leaves
}

# The leaves nearest the clock pin, in the south band, arrive first: in
# run R11 the registers of clk_core spread over 0.310 ns at ss once
# extracted, against the tree target of 0.300 ns, from u_output's leaves
# 0.132 ns before the register mean to the row reader's gated leaves
# 0.178 ns after it. A leaf (a buffer or clock gate that drives registers)
# whose earliest register lies more than limit before the mean gets a
# delay buffer at its clock input, of the size
# that brings the leaf's registers nearest the mean. Only the registers
# of clk_core count. With capped set, no size may put a register of the
# leaf later than the latest one of the clock: coarse steps between sizes
# would otherwise make a new latest leaf.
proc delay_early_leaves {limit cells estimate prefix {capped 0}} {
    global block um register_mean_now core_clock_pins
    set core_clock_pins {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        dict set core_clock_pins [get_full_name $pin] 1
    }
    estimate_parasitics $estimate
    set register_mean_now [register_mean]
    set leaves [dict values [clock_leaves]]
    set latest 0.0
    if {$capped} {
        foreach leaf $leaves {
            set offsets [leaf_offsets $leaf]
            if {[llength $offsets]} {
                set latest [expr {max($latest, [tcl::mathfunc::max {*}$offsets])}]
            }
        }
    }

    set leaf_count 0
    foreach leaf $leaves {
        set offsets [leaf_offsets $leaf]
        if {[llength $offsets] == 0 || [tcl::mathfunc::min {*}$offsets] >= -$limit} continue
        set before [tcl::mathfunc::min {*}$offsets]
        lassign [$leaf getLocation] x y
        set input [expr {[$leaf findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set buffer [insert_buffer -buffer_cell [lindex $cells end] -load_pins [get_pins [$leaf getName]/$input] \
                        -buffer_name ${prefix}_$leaf_count -net_name ${prefix}_net_$leaf_count \
                        -location [list [expr {$x * $um}] [expr {$y * $um}]]]
        incr leaf_count
        set best_cell {}
        set best_mean 1e9
        foreach cell $cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics $estimate
            set trial [leaf_offsets $leaf]
            set mean [expr {[tcl::mathop::+ {*}$trial] / [llength $trial]}]
            if {$capped && [tcl::mathfunc::max {*}$trial] > $latest} continue
            if {abs($mean) < abs($best_mean)} {
                set best_cell $cell
                set best_mean $mean
            }
        }
        if {$best_cell eq ""} {
            # No size keeps the leaf inside the clock's latest arrival.
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy [$block findInst [$buffer getName]]
            odb::dbNet_destroy $output
            puts [format "register leaf %-28s earliest %+.3f ns, no delay fits" [$leaf getName] $before]
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        puts [format "register leaf %-28s earliest %+.3f ns, delay buffer %s, leaf mean %+.3f ns" \
            [$leaf getName] $before $best_cell $best_mean]
    }
    estimate_parasitics $estimate
    puts "register leaves delayed: $leaf_count"
}
