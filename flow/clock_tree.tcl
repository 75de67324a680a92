# ------------------------------------------------------------------
# clock_tree.tcl  Designed clk_core tree
# ------------------------------------------------------------------

# clk_core is built level by level from the registers up, so that every
# register sits at the same depth, gated or not, and no branch is padded
# to match a deeper one:
#
#   level 1  leaf buffers: at most leaf_registers registers within
#            leaf_span um, all behind the same gate or all free
#   level 2  region drivers: a copy of the unit clock gate for at most
#            region_leaves gated leaves, or a region buffer for as many
#            free leaves and SRAM capture gates (each capture gate is
#            copied for every capture_registers of its registers and
#            drives them itself, as a leaf would)
#   level 3  taps: at most tap_fanout region drivers within tap_span um
#   level 4+ the taps clustered again, with twice the span at each level,
#            up to a centre buffer at the middle of the last ones
#   root     a buffer at the clk_core pin, driving the one long wire to
#            the centre
#
# Each cluster's cell stands at the centre of its loads, moved out of the
# macros into the nearest channel or band. Clusters are found by halving
# along the longer side at the median. A unit gate's copies share its
# enable and test inputs, so every register keeps the gated clock
# function of the RTL. The SRAM clock pins hang on free leaves. After the
# build, regions whose registers arrive more than balance_limit before
# the latest region get a delay buffer at their driver (balance_regions).
#
# Cell delays at ss_100C_1v60 (the kit's Liberty, 0.25 ns input slew):
# buf_16 0.34 ns into 0.1 pF and 0.55 ns into 0.3 pF; clkbuf_16 0.40 and
# 0.61 ns; sdlclkp_4 0.60 ns into 0.1 pF. The root therefore drives the
# whole way to the centre in one stage, and a gate copy drives few leaves.

set leaf_registers      24
set leaf_span           150.0
set region_leaves       4
set capture_registers   12
set tap_fanout          8
set tap_span            900.0
set root_fanout         8
set leaf_cell           sky130_fd_sc_hd__clkbuf_16
set region_cell         sky130_fd_sc_hd__clkbuf_8
set trunk_cell          sky130_fd_sc_hd__buf_16
set macro_clearance     12.0
set balance_limit       0.040

# ------------------------------------------------------------------
# Geometry and clusters
# ------------------------------------------------------------------

# A point inside a macro (with clearance) moves to the nearest edge.
proc clear_of_macros {x y} {
    global block macro_clearance dbu
    set margin [expr {int($macro_clearance * $dbu)}]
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
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    list $x $y
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Items are {iterm x y}.
proc centre_of {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    list [expr {int($sx / [llength $items])}] [expr {int($sy / [llength $items])}]
}

# Clusters of at most count items within span um (half perimeter)
proc clusters_of {items count span} {
    global dbu
    if {[llength $items] == 0} {
        return {}
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && ($width + $height) <= $span * $dbu} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters_of [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
           [clusters_of [lrange $sorted $half end] $count $span]
}

# A new cell of master at the centre of items, driving them by a new
# net; returns {inst input_iterm}.
proc drive_cluster {master name items} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [clear_of_macros {*}[centre_of $items]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
    [$inst findITerm $output] connect $net
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    list $inst [$inst findITerm $input]
}

# A copy of a clock gate with its enable and test inputs, driving items
proc copy_gate {gate name items} {
    lassign [drive_cluster [[$gate getMaster] getName] $name $items] copy input
    foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    list $copy $input
}

# The gate of the RTL keeps the first group: its loads are the items,
# it moves to their centre and is taken off the clock net's other loads.
proc use_gate {gate items} {
    set net [[$gate findITerm GCLK] getNet]
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    lassign [clear_of_macros {*}[centre_of $items]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $gate findITerm CLK
}

proc item_of {iterm} {
    concat [list $iterm] [pin_xy $iterm]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

proc build_designed_tree {} {
    global block leaf_registers leaf_span region_leaves capture_registers tap_fanout tap_span root_fanout
    global leaf_cell region_cell trunk_cell dbu region_drivers
    set port [$block findBTerm clk_core]
    set clock_net [$port getNet]

    set gates {}
    set free {}
    foreach iterm [input_loads $clock_net] {
        set inst [$iterm getInst]
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend gates $inst }
        } else {
            lappend free [item_of $iterm]
        }
    }

    set leaf_count 0
    set region_count 0
    set region_drivers {}
    set level2 {}

    # Unit gates: leaves, then a copy of the gate for each region of leaves
    # SRAM capture gates: a copy for each group of its registers
    set free_level1 {}
    foreach gate $gates {
        set gate_name [$gate getName]
        set net [[$gate findITerm GCLK] getNet]
        set registers {}
        foreach iterm [input_loads $net] {
            lappend registers [item_of $iterm]
        }
        if {[llength $registers] == 0} {
            # A gate without loads (an SRAM port that is never read) stays
            # a load of a free region.
            lappend free_level1 [item_of [$gate findITerm CLK]]
            continue
        }
        if {[string match *_capture_gate* $gate_name]} {
            set index 0
            foreach group [lreverse [clusters_of $registers $capture_registers $leaf_span]] {
                if {$index == 0} {
                    set input [use_gate $gate $group]
                } else {
                    lassign [copy_gate $gate "[regsub -all {\.} $gate_name _]_copy_$index" $group] copy input
                }
                lappend free_level1 [item_of $input]
                incr index
            }
            continue
        }
        set leaves {}
        foreach group [clusters_of $registers $leaf_registers $leaf_span] {
            lassign [drive_cluster $leaf_cell clkbuf_leaf_${leaf_count}_clk_core $group] leaf input
            lappend leaves [item_of $input]
            incr leaf_count
        }
        set index 0
        foreach group [clusters_of $leaves $region_leaves 1e9] {
            if {$index == 0} {
                set copy $gate
                set input [use_gate $gate $group]
            } else {
                lassign [copy_gate $gate "[regsub -all {\.} $gate_name _]_region_$index" $group] copy input
            }
            lappend level2 [item_of $input]
            lappend region_drivers $copy
            incr index
            incr region_count
        }
    }

    # Free registers and SRAM clock pins: leaves; then regions of leaves
    # and capture gate copies
    foreach group [clusters_of $free $leaf_registers $leaf_span] {
        lassign [drive_cluster $leaf_cell clkbuf_leaf_${leaf_count}_clk_core $group] leaf input
        lappend free_level1 [item_of $input]
        incr leaf_count
    }
    foreach group [clusters_of $free_level1 $region_leaves 1e9] {
        lassign [drive_cluster $region_cell clk_core_region_$region_count $group] driver input
        lappend level2 [item_of $input]
        lappend region_drivers $driver
        incr region_count
    }
    puts "designed tree: $leaf_count leaves, $region_count region drivers"

    # Taps and the levels above them
    set items $level2
    set level 3
    set span $tap_span
    while {[llength $items] > $root_fanout} {
        set next {}
        set index 0
        foreach group [clusters_of $items $tap_fanout $span] {
            lassign [drive_cluster $trunk_cell clk_core_trunk_${level}_$index $group] cell input
            lappend next [item_of $input]
            incr index
        }
        puts "designed tree: level $level, [llength $next] trunk buffers"
        set items $next
        set span [expr {$span * 2}]
        incr level
    }

    # Centre and root
    lassign [drive_cluster $trunk_cell clk_core_centre $items] centre centre_input
    set box [[lindex [$port getBPins] 0] getBBox]
    set pin_item [list NULL [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clk_core_root]
    lassign [clear_of_macros [lindex $pin_item 1] [lindex $pin_item 2]] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clk_core_root_net]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    $centre_input disconnect
    $centre_input connect $root_net
    [$root findITerm A] connect $clock_net
    puts "designed tree: centre and root, [expr {$level + 1}] levels above the registers"
}

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

# Slow arrivals at the registers behind one cell
proc registers_behind {inst} {
    set arrivals {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [input_loads $net] {
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[string match *__diode_* [$master getName]] || [$master isBlock]} continue
            if {[$master isSequential] && ![string match *__sdlclkp_* [$master getName]]} {
                lappend arrivals [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                continue
            }
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $arrivals
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Every region driver whose registers arrive, on average, more than
# limit before the latest region's gets delay buffers at its input (up
# to two), of the sizes that bring it nearest that mean.
proc balance_regions {limit cells} {
    global region_drivers um
    estimate_parasitics -placement
    set means {}
    foreach inst $region_drivers {
        set arrivals [registers_behind $inst]
        if {[llength $arrivals]} { dict set means [$inst getName] [mean_of $arrivals] }
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "region drivers: %d, latest mean %.3f ns, earliest %.3f ns" [dict size $means] $target \
        [tcl::mathfunc::min {*}[dict values $means]]]
    set count 0
    foreach inst $region_drivers {
        set name [$inst getName]
        if {![dict exists $means $name]} continue
        set mean [dict get $means $name]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set step 0
        while {$target - $mean > $limit && $step < 2} {
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $name/$input] \
                            -buffer_name region_clock_delay_$count -net_name region_clock_delay_net_$count \
                            -location [list [expr {$x * $um}] [expr {$y * $um}]]]
            incr count
            set best_cell {}
            set best_mean 0
            foreach cell $cells {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                set trial [mean_of [registers_behind $inst]]
                if {$best_cell eq "" || abs($target - $trial) < abs($target - $best_mean)} {
                    set best_cell $cell
                    set best_mean $trial
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster $best_cell]
            puts [format "region %-48s %+.3f ns, delay %s, %+.3f ns" $name [expr {$mean - $target}] \
                [regsub {^sky130_fd_sc_hd__} $best_cell {}] [expr {$best_mean - $target}]]
            set mean $best_mean
            incr step
        }
    }
    estimate_parasitics -placement
    puts "region delay buffers: $count"
}
