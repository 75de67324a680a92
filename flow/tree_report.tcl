# ------------------------------------------------------------------
# tree_report.tcl  Structure of the clk_core tree, read from a database
# ------------------------------------------------------------------

# Walks clk_core from its port through every buffer, inverter and clock
# gate, and writes by level the cells, their area, the wire that they
# drive and their slow arrival; the sinks by depth and by gate; and the
# insertion that all registers share. A routed database is read with the
# extraction of the final stage where the SPEF is given, else with the
# placement estimates. CELLS gets one line for each tree cell and sink,
# with its kind, for the power tables.

set ::clock_tree_built 1
source flow/corners.tcl

set report $::env(REPORT)
set cells_file $::env(CELLS)

if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------

proc master_of {inst} { [$inst getMaster] getName }

proc is_gate {inst} { string match *__sdlclkp_* [master_of $inst] }

proc is_tree_cell {inst} {
    set name [master_of $inst]
    expr {[string match *__clkbuf_* $name] || [string match *__buf_* $name] ||
          [string match *__clkinv_* $name] || [string match *__inv_* $name] ||
          [string match *__clkdlybuf* $name] || [string match *__dlygate* $name] ||
          [string match *__sdlclkp_* $name]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Wire of a net: the routed length where it has wires, else the half
# perimeter of its pins.
proc net_wire_um {net} {
    global um
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] * $um}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
           ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) * $um}
}

proc slow_arrival {pin_name} {
    set pin [get_pins $pin_name]
    get_property $pin arrival_max_rise
}

set port_net [[$block findBTerm clk_core] getNet]

# Breadth-first from the port: nodes hold {inst level gate parent}
set nodes {}
set sinks {}
set queue [list [list $port_net 0 "" ""]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level gate parent
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match *__diode_* [$master getName]]} continue
        if {[is_tree_cell $inst]} {
            set node_gate $gate
            if {[is_gate $inst]} {
                set node_gate [$inst getName]
            }
            # A gate's enable or test input is no clock input.
            if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set nodes [$inst getName] [list $inst [expr {$level + 1}] $node_gate $parent]
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend queue [list $out [expr {$level + 1}] $node_gate [$inst getName]]
            }
        } else {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend sinks [list $name $level $gate $parent [$master isBlock]]
        }
    }
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

set out [open $report w]
puts $out "clk_core tree of [file tail $::env(INPUT_DB)], $parasitics, arrivals at the slow corner"
puts $out ""

# Kind of each tree cell: clock gate; delay buffer added after the tree;
# padding (a buffer or inverter that drives one tree cell or sink and no
# more, below the first level); or a tree buffer.
set kinds {}
set fanouts {}
foreach {name node} $nodes {
    lassign $node inst level gate parent
    set net [output_net $inst]
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match *__diode_* [master_of [$iterm getInst]]]} {
                incr loads
            }
        }
    }
    dict set fanouts $name $loads
    if {[is_gate $inst]} {
        set kind gate
    } elseif {[string match *_clock_delay_* $name]} {
        set kind delay
    } elseif {$loads == 1 && $level > 1} {
        set kind padding
    } else {
        set kind buffer
    }
    dict set kinds $name $kind
}

puts $out [format "%-5s %6s %6s %6s %6s %10s %10s %10s  %s" level cells gates padding delay "area um2" "wire um" "arr. ns" "masters"]
set max_level 0
foreach {name node} $nodes {
    set max_level [expr {max($max_level, [lindex $node 1])}]
}
set total_cells 0
set total_area 0.0
set total_wire 0.0
for {set level 1} {$level <= $max_level} {incr level} {
    set count 0
    set gates 0
    set padding 0
    set delay 0
    set area 0.0
    set wire 0.0
    set arrivals {}
    set masters {}
    foreach {name node} $nodes {
        lassign $node inst node_level
        if {$node_level != $level} continue
        incr count
        set kind [dict get $kinds $name]
        if {$kind eq "gate"} { incr gates }
        if {$kind eq "padding"} { incr padding }
        if {$kind eq "delay"} { incr delay }
        set master [$inst getMaster]
        set area [expr {$area + [$master getArea] * $um * $um}]
        set net [output_net $inst]
        if {$net ne "NULL"} {
            set wire [expr {$wire + [net_wire_um $net]}]
        }
        set input [expr {[is_gate $inst] ? "CLK" : "A"}]
        lappend arrivals [slow_arrival "$name/$input"]
        set short [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
        dict incr masters $short
    }
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
    set master_text {}
    foreach m [lsort [dict keys $masters]] {
        lappend master_text "$m:[dict get $masters $m]"
    }
    puts $out [format "%-5d %6d %6d %6d %6d %10.1f %10.1f %10.3f  %s" $level $count $gates $padding $delay $area $wire $mean [join $master_text " "]]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
    set total_wire [expr {$total_wire + $wire}]
}
set port_wire [net_wire_um $port_net]
puts $out [format "%-5s %6d %6s %6s %6s %10.1f %10.1f" total $total_cells "" "" "" $total_area [expr {$total_wire + $port_wire}]]
puts $out [format "wire of the port net: %.1f um" $port_wire]

# Sinks by depth
puts $out ""
puts $out [format "%-6s %9s %9s %9s %10s %10s" depth registers gated macros "mean ns" "max ns"]
set register_arrivals {}
set depth_max 0
foreach sink $sinks {
    set depth_max [expr {max($depth_max, [lindex $sink 1])}]
}
for {set depth 0} {$depth <= $depth_max} {incr depth} {
    set registers 0
    set gated 0
    set macros 0
    set arrivals {}
    foreach sink $sinks {
        lassign $sink name sink_depth gate parent is_macro
        if {$sink_depth != $depth} continue
        if {$is_macro} { incr macros; continue }
        incr registers
        if {$gate ne ""} { incr gated }
        set arrival [slow_arrival $name]
        lappend arrivals $arrival
        lappend register_arrivals $arrival
    }
    if {$registers + $macros == 0} continue
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
    set most [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : 0}]
    puts $out [format "%-6d %9d %9d %9d %10.3f %10.3f" $depth $registers $gated $macros $mean $most]
}
set mean_all [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts $out [format "registers %d, mean arrival %.3f ns, least %.3f, most %.3f" [llength $register_arrivals] \
    $mean_all [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]

# Sinks behind each gate: the gate's level, its registers and their mean
puts $out ""
puts $out [format "%-44s %5s %9s %10s %10s %10s" gate level registers "gate ns" "mean ns" "cells"]
foreach {name node} $nodes {
    lassign $node inst level
    if {![is_gate $inst]} continue
    set arrivals {}
    foreach sink $sinks {
        lassign $sink sink_name depth gate
        if {$gate eq $name && ![lindex $sink 4]} {
            lappend arrivals [slow_arrival $sink_name]
        }
    }
    set below 0
    foreach {other other_node} $nodes {
        if {[lindex $other_node 2] eq $name && $other ne $name} { incr below }
    }
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
    puts $out [format "%-44s %5d %9d %10.3f %10.3f %10d" $name $level [llength $arrivals] [slow_arrival $name/CLK] $mean $below]
}

# Shared insertion: down from the port while one tree cell takes the
# whole clock.
set shared 0.0
set shared_levels 0
set net $port_net
while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [master_of [$iterm getInst]]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![is_tree_cell [lindex $loads 0]] || [is_gate [lindex $loads 0]]} break
    set inst [lindex $loads 0]
    set net [output_net $inst]
    incr shared_levels
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    set shared [slow_arrival [$inst getName]/$output]
}
puts $out ""
puts $out [format "shared by every sink: %d cells, %.3f ns at the slow corner" $shared_levels $shared]
close $out
puts [exec cat $report]

# ------------------------------------------------------------------
# Cells and sinks by kind
# ------------------------------------------------------------------

# Tree cells and sinks with their place in um and the cell that drives
# them, for the power tables and the tree's picture
proc centre_um {inst} {
    global um
    set box [$inst getBBox]
    list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 * $um}]] \
         [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 * $um}]]
}

set out [open $cells_file w]
puts $out "instance\tkind\tlevel\tgate\tx\ty\tparent\tmaster"
foreach {name node} $nodes {
    lassign $node inst level gate parent
    set kind [dict get $kinds $name]
    if {$kind eq "buffer" && $gate ne "" && ![is_gate $inst]} {
        set kind "gated_buffer"
    }
    puts $out [join [list $name $kind $level $gate {*}[centre_um $inst] $parent [[$inst getMaster] getName]] \t]
}
foreach sink $sinks {
    lassign $sink name depth gate parent is_macro
    set inst [$block findInst [file dirname $name]]
    if {$is_macro} {
        set kind macro
    } elseif {[string match *_capture_gate* $gate]} {
        set kind capture_register
    } elseif {$gate ne ""} {
        set kind gated_register
    } else {
        set kind free_register
    }
    puts $out [join [list [$inst getName] $kind $depth $gate {*}[centre_um $inst] $parent [[$inst getMaster] getName]] \t]
}
close $out
