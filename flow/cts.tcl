# ------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair and legalization
# ------------------------------------------------------------------

source flow/corners.tcl
source flow/summary.tcl
source flow/clock_leaves.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Sign-off times a constant output like any other net, so a tie or buffer
# far from the pin breaks the slew limit there. Each constant output gets
# a tie cell of its own beside its pin.
set tie_master [[ord::get_db] findMaster $tie_cell]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue

    # The tie drives the port itself or through one buffer.
    set source $driver
    if {[[[$driver getInst] getMaster] getName] ne $tie_cell} {
        set source NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source [[$iterm getNet] getFirstOutput]
            }
        }
        if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne $tie_cell} continue
    }
    set tie_pin [[$source getMTerm] getName]

    # The old buffer and tie go once nothing else reads them.
    $driver disconnect
    if {$source ne $driver} {
        set buffer [$driver getInst]
        set tie_net [$source getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$source getInst]
            odb::dbNet_destroy $tie_net
        }
    } else {
        odb::dbInst_destroy [$source getInst]
    }

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set tie [odb::dbInst_create $block $tie_master "tie_[$bterm getName]"]
    $tie setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
    $tie setPlacementStatus PLACED
    [$tie findITerm $tie_pin] connect $net
}

# Every port that switches meets a buffer first.
buffer_ports -inputs -outputs

# Stepping B's metal fix adds its decode to the nets behind some input
# ports. Their buffers are made stronger and held, so that those nets keep
# the drive for the patch's load; with the smallest buffer, the patch took
# them to 0.62 ns of slew (run R27).
foreach pattern $patch_port_buffers {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} continue
            $inst swapMaster [[ord::get_db] findMaster $patch_port_buffer_cell]
            $inst setDoNotTouch 1
        }
    }
}

# The patch also takes over the next-state nets of the registers that it
# changes, which then reach a spare gate up to 100 um away, and reads the
# outputs of some registers. Those drivers and registers get the drive of
# 4 where the kit has it, or 2, and the drivers are held; an a21oi_1 and
# an sdfxtp_1 read 0.51 and 0.55 ns of slew there (run R27).
set held_registers {}
foreach inst [$block getInsts] {
    set register [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*)\$_DFF_P_$} $register -> register]} continue
    set tapped 0
    foreach pattern $patch_registers {
        if {[string match $pattern $register]} {
            set tapped 1
        }
    }
    foreach pattern $patch_sources {
        if {[string match $pattern $register]} {
            set tapped 2
        }
    }
    if {!$tapped} continue

    # A register whose output the patch reads takes the stronger drive
    # itself. It is held only once the tree is built, because a held
    # register stops the tree builder (ODB-0370).
    if {$tapped == 2} {
        foreach drive {4 2} {
            regsub {_\d+$} [[$inst getMaster] getName] _$drive stronger
            set master [[ord::get_db] findMaster $stronger]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                break
            }
        }
        lappend held_registers $inst
        continue
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {[[$gate getMaster] isSequential]} continue
    foreach drive {4 2} {
        regsub {_\d+$} [[$gate getMaster] getName] _$drive stronger
        set master [[ord::get_db] findMaster $stronger]
        if {$master ne "NULL"} {
            $gate swapMaster $master
            break
        }
    }
    $gate setDoNotTouch 1
}

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The SRAM clock pins stay on clk_core. The tree builder balances them as
# leaves with the flops, so no separate macro tree runs ahead of the
# registers. The clock report gives each pin against the register mean.
#
# Each SRAM capture gate clocks 24 to 32 read-data flops strung along a
# macro edge, and left whole it gets a small tree of its own that the rest
# of clk_core is balanced against. Gates may be copied, so that each copy
# drives a group of flops beside it. The copies share the enable and test
# inputs, so every register keeps the same gated clock function.
#
# A clock gate drives a small tree of its own under the leaf level, so a
# weak gate makes its registers the latest of the clock. With the sizes of
# synthesis (run R07, trial A) the capture groups of two SRAMs arrived
# 0.194 ns after the register mean at ss, behind gates of drive 1, and the
# spread was 0.326 ns. Every clock gate takes the strongest size before
# the tree is built (trial G: spread 0.288 ns).
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized_gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $name] && $name ne $clock_gate_cell} {
        $inst swapMaster $gate_master
        incr resized_gates
    }
}
puts "clock gates resized to $clock_gate_cell: $resized_gates"

# The regional tree copies each unit clock gate into the regions of its
# registers before the tree builder runs (flow/clock_regions.tcl), and
# builds with buf cells, which take some 0.05 ns less than clkbuf cells
# at each level at ss (run R13). The builder tree of release 1.1 stays
# as CLOCK_TREE=builder.
if {$::env(CLOCK_TREE) eq "regional"} {
    source flow/clock_regions.tcl
    clone_unit_gates $unit_gate_patterns $region_registers
}
detailed_placement

if {$::env(CLOCK_TREE) eq "regional"} {
    clock_tree_synthesis \
        -root_buf  $regional_root_buffer \
        -buf_list  $regional_buffers \
        {*}[tool_tree_options $cts_max_skew 0]
} else {
    clock_tree_synthesis \
        -root_buf  $cts_root_buffer \
        -buf_list  $cts_buffers \
        {*}[tool_tree_options $cts_max_skew 1]
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# The builder strings fanout-1 buffers from the root to the first buffer
# that branches. In release 1.2 the one between them stood at the die's
# south edge, 707 um south of the buffer that it drove, and took a stage
# of some 0.37 ns at ss (run R18). Where the branching buffer lies within
# trunk_span of the root, the fanout-1 buffers between them are taken out
# and the root drives it straight.
if {$::env(CLOCK_TREE) eq "regional"} {
    set port_iterms [[[$block findBTerm clk_core] getNet] getITerms]
    if {[llength $port_iterms] != 1} {
        error "clk_core drives [llength $port_iterms] pins, where the tree's root alone was expected"
    }
    set root [[lindex $port_iterms 0] getInst]
    set chain {}
    set inst $root
    while 1 {
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set next [[lindex $loads 0] getInst]
        if {![regexp {__(clk)?buf_} [[$next getMaster] getName]]} break
        lappend chain $next
        set inst $next
    }
    lassign [$root getLocation] rx ry
    lassign [$inst getLocation] lx ly
    set span [expr {(abs($lx - $rx) + abs($ly - $ry)) * $um}]
    puts [format "trunk: %s, then %d fanout-1 buffers to %s at %.1f um" \
              [$root getName] [expr {max([llength $chain] - 1, 0)}] [$inst getName] $span]
    if {[llength $chain] > 1 && $span <= $trunk_span} {
        set root_net [[$root findITerm X] getNet]
        set last_input [$inst findITerm A]
        $last_input disconnect
        foreach buffer [lrange $chain 0 end-1] {
            set output [[$buffer findITerm X] getNet]
            puts "trunk buffer taken out: [$buffer getName]"
            odb::dbInst_destroy $buffer
            if {[llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        $last_input connect $root_net
    }
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

proc pin_offset {name} {
    estimate_parasitics -placement
    expr {[get_property [get_pins $name] arrival_max_rise] - [register_mean]}
}

# The SRAM clock pins lie up to 1.3 mm from the nearest register, so
# each one hangs alone on a long branch. The tree builder balances
# these branches with the plain estimates, which leaves the far pins
# 0.15 to 0.35 ns off the registers once extracted.
tool_extraction_rules $cts_rc_rules

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {clk0 clk1} {
        lappend sram_pins "[$inst getName]/$port"
    }
}

set delay_count 0
foreach name $sram_pins {
    set offset [pin_offset $name]
    set iterm  [$block findITerm $name]
    set net    [$iterm getNet]
    set leaf   [[$net getFirstOutput] getInst]
    puts [format "SRAM clock pin %-34s %+.3f ns, leaf %s" $name $offset [$leaf getName]]

    if {$offset > $sram_clock_limit && [llength [$net getITerms]] == 2 \
            && [string match *__clkbuf_* [[$leaf getMaster] getName]]} {
        set input [[$leaf findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        puts [format "    leaf buffer removed, %+.3f ns" [pin_offset $name]]
    } elseif {$offset < -$sram_clock_limit} {
        lassign [$leaf getLocation] x y
        set buffer [insert_buffer -buffer_cell [lindex $sram_delay_cells 0] -load_pins [get_pins $name] \
                        -buffer_name sram_clock_delay_$delay_count -net_name sram_clock_delay_net_$delay_count \
                        -location [list [expr {$x * $um}] [expr {$y * $um}]]]
        incr delay_count

        set best_cell [lindex $sram_delay_cells 0]
        set best_offset 1e9
        foreach cell $sram_delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set trial [pin_offset $name]
            if {abs($trial) < abs($best_offset)} {
                set best_cell   $cell
                set best_offset $trial
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        puts [format "    delay buffer %s, %+.3f ns" $best_cell $best_offset]
    }
}

# ------------------------------------------------------------------
# Early register leaves
# ------------------------------------------------------------------

set early_limit [expr {$::env(CLOCK_TREE) eq "regional" ? $regional_leaf_early_limit : $leaf_early_limit}]
delay_early_leaves $early_limit $sram_delay_cells -placement leaf_clock_delay

# Timing repair goes back to the plain estimates of the other stages.
tool_plain_estimates
source $::env(RC_FILE)

# ------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------

# The port budgets are read again against the mean register arrival of
# the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The scan enable and test mode are freed, so the shift paths from each
# flop to the next scan input get hold repair with the functional ones.
foreach inst $held_registers {
    $inst setDoNotTouch 1
}

unset_case_analysis [get_ports {scan_en scan_mode}]

# Setup repair keeps the logic and pin order of synthesis, so the routed
# netlist stays simple to prove against the synthesized one. Buffering for
# setup can leave slew behind, which the second design repair mends.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_design
repair_timing -hold  -hold_margin  $hold_margin

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------

estimate_parasitics -placement

write_summary $results/cts.txt "Clock tree stage, clk_core at $::clk_core_period ns, placement parasitics"
write_clock_report $results/clock_tree.txt

write_db  $results/cts.odb
write_def $results/cts.def
