# ------------------------------------------------------------------
# clock_regions.tcl  Unit clock gates copied into the regions of their registers
# ------------------------------------------------------------------

# Each unit clock gate of the RTL (engine, row reader, cross power, peak,
# warp) clocks 385 to 1,740 registers spread over one or two logic bands.
# Left whole, it is one sink of the clk_core tree with a tree of three or
# four levels of its own under it, and every free register is padded to
# match that depth (run R12, section 3). Here each unit gate is copied
# once for every region of at most region_registers of its registers,
# found by halving the registers' spread along its longer side at the
# median, and each copy stands at the centre of its region. A copy takes
# the same clock, enable and test inputs as the gate, so every register
# keeps the same gated clock function; only the gate's fanout is shared
# out. Clock gates behind the SRAM wrappers are left to the tree builder.

# Unit clock gates of the RTL, and the most registers that one copy of
# such a gate clocks
set unit_gate_patterns  {u_*_clock_gate.u_icg}
set region_registers    200

# Cells of the tree
set regional_root_buffer sky130_fd_sc_hd__buf_16
set regional_buffers    {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}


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
