# ------------------------------------------------------------------
# clock_regions.tcl  Unit clock gates copied into the regions of their registers
# ------------------------------------------------------------------

# Each unit clock gate of the RTL (engine, row reader, cross power, peak,
# warp) clocks 385 to 1,740 registers spread over one or two logic bands.
# Left whole, it is one sink of the clk_core tree with a tree of three or
# four levels of its own under it, and every free register is padded to
# match that depth (run R12, section 2). Here each unit gate is copied
# once for every region of at most region_registers of its registers,
# found by halving the registers' spread along its longer side at the
# median, and each copy stands at the centre of its region. A copy takes
# the same clock, enable and test inputs as the gate, so every register
# keeps the same gated clock function; only the gate's fanout is shared
# out. Clock gates behind the SRAM wrappers are left to the tree builder.

# Unit clock gates of the RTL, and the most registers that one copy of
# such a gate clocks
set unit_gate_patterns  {u_*_clock_gate.u_icg}
set region_registers    150

# Cells of the tree, and the cell that drives each cluster of registers
set regional_root_buffer sky130_fd_sc_hd__buf_16
set regional_buffers    {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set regional_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set regional_cts_options {}
set regional_max_skew   0.300
set regional_repair     {}
set regional_trunk      0
set regional_leaf_early_limit 0.080
set regional_route_early_limit 0.050

proc region_split {items limit} {
    # items: list of {iterm x y}; returns a list of item lists
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [region_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [region_split [lrange $sorted $half end] $limit]
}

proc clone_unit_gates {patterns limit} {
    global block
    set copies 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue

        set out_iterm [$inst findITerm GCLK]
        set out_net [$out_iterm getNet]
        set items {}
        foreach iterm [$out_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend items [list $iterm $x $y]
        }
        set regions [region_split $items $limit]
        puts [format "unit gate %-32s %5d registers in %2d regions" $name [llength $items] [llength $regions]]

        set index 0
        foreach region $regions {
            set sx 0.0
            set sy 0.0
            foreach item $region {
                set sx [expr {$sx + [lindex $item 1]}]
                set sy [expr {$sy + [lindex $item 2]}]
            }
            set cx [expr {int($sx / [llength $region])}]
            set cy [expr {int($sy / [llength $region])}]
            if {$index == 0} {
                # The gate itself keeps the first region.
                set gate $inst
                set net $out_net
            } else {
                set gate_name "[regsub -all {\.} $name _]_region_$index"
                set gate [odb::dbInst_create $block [$inst getMaster] $gate_name]
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "${gate_name}_gclk"]
                [$gate findITerm GCLK] connect $net
                foreach item $region {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $gate setLocation $cx $cy
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    puts "unit gate copies: $copies"
    return $copies
}

# A root buffer at the clk_core pin drives one long wire to a centre
# buffer at the middle of the clock's loads, which takes over every load
# of the pin. The tree builder would buffer that wire every 700 to
# 1,000 um (three stages, 1.3 to 1.6 ns at ss); one buf_16 over the
# whole way takes 0.7 to 0.8 ns.
proc build_root_and_centre {master} {
    global block dbu
    set port [$block findBTerm clk_core]
    set clock_net [$port getNet]
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {int($sx / [llength $loads])}]
    set cy [expr {int($sy / [llength $loads])}]
    lassign [outside_macros $cx $cy] cx cy
    set box [[lindex [$port getBPins] 0] getBBox]
    set names {clk_core_centre clk_core_root}
    set places [list [list $cx $cy] [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set cells {}
    foreach name $names place $places {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        lappend cells $inst $net
    }
    lassign $cells centre centre_net root root_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $centre_net
    }
    [$centre findITerm A] connect $root_net
    [$root findITerm A] connect $clock_net
    puts [format "root at the pin, centre buffer at (%.0f, %.0f) um for %d loads" \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $loads]]
}

# A point inside a macro moves to the nearest side, 12 um clear of it.
proc outside_macros {x y} {
    global block dbu
    set margin [expr {12 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
        }
    }
    list $x $y
}
