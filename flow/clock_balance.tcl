# ------------------------------------------------------------------
# clock_balance.tcl  Early clk_core sinks delayed on the routed wires
# ------------------------------------------------------------------

# The tree is balanced on estimates, and once routed and extracted the
# sinks of clk_core spread over 0.31 to 0.34 ns at ss (run R14), against
# the tree target of 0.300 ns, with a few leaves and SRAM clock pins
# early. After detailed routing, every leaf (a cell that drives clk_core
# registers) whose earliest register, and every SRAM clock pin that,
# arrives more than limit before the register mean on the slow extraction
# gets a delay buffer at its clock input. The size is the one that brings
# the leaf's mean, or the pin, nearest the register mean without putting
# any sink later than the latest register. The change that each size
# makes is read on placement estimates and added to the extracted
# arrival.

source flow/clock_leaves.tcl

# Slow arrivals, from the extraction or the estimates, of a leaf's
# registers or of one SRAM clock pin
proc sink_arrivals {item} {
    lassign $item kind inst pin
    if {$kind eq "pin"} {
        return [list [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]]
    }
    set offsets [leaf_offsets $inst]
    set arrivals {}
    foreach offset $offsets {
        lappend arrivals [expr {$offset + $::register_mean_now}]
    }
    return $arrivals
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Returns the delay buffers added. The slow corner must carry the
# extraction of the routed wires, and global routing be incremental.
proc balance_routed_sinks {limit cells} {
    global block um register_mean_now core_clock_pins

    set core_clock_pins {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        dict set core_clock_pins [get_full_name $pin] 1
    }
    set register_mean_now [register_mean]

    set items {}
    foreach leaf [dict values [clock_leaves]] {
        lappend items [list leaf $leaf ""]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk0 clk1} {
            lappend items [list pin $inst $pin]
        }
    }
    set latest -1e9
    set extracted {}
    foreach item $items {
        set arrivals [sink_arrivals $item]
        if {![llength $arrivals]} continue
        lappend extracted $item $arrivals
        if {[lindex $item 0] eq "leaf"} {
            set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
        }
    }
    puts [format "routed sinks: %d leaves and pins, register mean %.3f ns, latest %+.3f ns" \
        [expr {[llength $extracted] / 2}] $register_mean_now [expr {$latest - $register_mean_now}]]

    # Delay buffers, sized on estimated changes
    set added {}
    set count 0
    foreach {item arrivals} $extracted {
        lassign $item kind inst pin
        set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $register_mean_now}]
        if {$earliest >= -$limit} continue
        set offset [expr {[mean_of $arrivals] - $register_mean_now}]
        if {$kind eq "leaf"} {
            set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        }
        estimate_parasitics -placement
        set before [mean_of [sink_arrivals $item]]
        # A leaf's delay stands beside the leaf, an SRAM pin's beside the pin.
        lassign [$inst getLocation] x y
        if {$kind eq "pin"} {
            lassign [[$inst findITerm $pin] getAvgXY] ok x y
        }
        set buffer [insert_buffer -buffer_cell [lindex $cells end] -load_pins [get_pins [$inst getName]/$pin] \
                        -buffer_name routed_clock_delay_$count -net_name routed_clock_delay_net_$count \
                        -location [list [expr {$x * $um}] [expr {$y * $um}]]]
        incr count
        set best_cell {}
        set best_offset 0.0
        foreach cell $cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set change [expr {[mean_of [sink_arrivals $item]] - $before}]
            if {[tcl::mathfunc::max {*}$arrivals] + $change > $latest} continue
            set trial [expr {$offset + $change}]
            if {$best_cell eq "" || abs($trial) < abs($best_offset)} {
                set best_cell $cell
                set best_offset $trial
            }
        }
        set cell_inst [$block findInst [$buffer getName]]
        if {$best_cell eq ""} {
            # No size keeps the sink inside the clock's latest arrival.
            set in_net [[$cell_inst findITerm A] getNet]
            set out_net [[$cell_inst findITerm X] getNet]
            foreach iterm [$out_net getITerms] {
                if {[$iterm getInst] ne $cell_inst} {
                    $iterm disconnect
                    $iterm connect $in_net
                }
            }
            odb::dbInst_destroy $cell_inst
            odb::dbNet_destroy $out_net
            puts [format "routed %s %-44s earliest %+.3f ns, no delay fits" $kind [$inst getName]/$pin $earliest]
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        lappend added $cell_inst
        puts [format "routed %s %-44s earliest %+.3f ns, mean %+.3f ns, delay %s, mean %+.3f ns" \
            $kind [$inst getName]/$pin $earliest $offset [regsub {^sky130_fd_sc_hd__} $best_cell {}] $best_offset]
    }
    puts "routed sinks delayed: [llength $added]"
    return $added
}
