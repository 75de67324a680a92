# ------------------------------------------------------------------
# scan.tcl  Scan chains stitched by location
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Flops of each clock
# ------------------------------------------------------------------

set owner {}
dict for {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            error "register [get_full_name $cell] is not in the layout"
        }
        if {![string match *__sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $owner $inst]} {
            error "[$inst getName] is clocked by both [dict get $owner $inst] and $clock"
        }
        dict set owner $inst $clock
        lappend flops $inst
    }
    dict set clock_flops $clock $flops
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
if {$flop_count != [dict size $owner]} {
    error "[expr {$flop_count - [dict size $owner]}] scan flops have no clock of a chain"
}

# ------------------------------------------------------------------
# Order and cut
# ------------------------------------------------------------------

# Flops are taken in a serpentine over horizontal bands and the sequence is
# cut into chains of equal length, so each chain covers a compact area.
set band    [expr {round($scan_band * $dbu)}]
set core_ly [[$block getCoreArea] yMin]

proc location {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin]
}

proc serpentine_key {inst} {
    global band core_ly
    lassign [location $inst] x y
    set row [expr {($y - $core_ly) / $band}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

proc is_first_stage {inst} {
    string match *sync_stage1* [$inst getName]
}

set chain_list {}
dict for {clock chains} $scan_chains {
    set keyed [lmap inst [dict get $clock_flops $clock] {list {*}[serpentine_key $inst] $inst}]
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    set count [llength $chains]
    set total [llength $ordered]
    set start 0
    set index 0
    foreach chain $chains {
        set length [expr {$total / $count + ($index < $total % $count)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]

        # A chain must not end on the first stage of a synchronizer, because
        # the scan output would then carry a crossing that is not synchronized.
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [is_first_stage [lindex $members $last]]} {
            incr last -1
        }
        if {[is_first_stage [lindex $members $last]]} {
            error "chain $chain holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        lappend chain_list [list $chain $clock $members]
        incr start $length
        incr index
    }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

foreach chain $chain_list {
    lassign $chain number clock members

    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$number\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The scan output was tied off in the netlist. Its buffer, if any, now
    # takes the last flop, and a tie that is left without loads goes.
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set port_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [[$driver getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        $scan_out disconnect
        $scan_out connect $net
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# ------------------------------------------------------------------
# Report and results
# ------------------------------------------------------------------

set report [open $results/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %12s  %-40s %s" chain clock flops "length um" first last]
foreach chain $chain_list {
    lassign $chain number clock members
    set length 0
    set previous ""
    foreach inst $members {
        lassign [location $inst] x y
        if {$previous ne ""} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    puts $report [format "%-6s %-9s %7d %12.0f  %-40s %s" $number $clock [llength $members] \
        [expr {$length * $um}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $results/scan_chains.txt]

write_db  $results/scan.odb
write_def $results/scan.def
