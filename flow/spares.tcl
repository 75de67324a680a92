# ------------------------------------------------------------------
# spares.tcl  Spare-cell groups on a fixed grid
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)
set db      [ord::get_db]
set core    [$block getCoreArea]

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Rows by their bottom edge, each with the spans that fixed cells, macros
# and their keep-out already take
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex $rows 0 4] getSite] getWidth]
set keepout [expr {round($spare_keepout * $dbu)}]

array set taken {}
proc take {index x1 x2} {
    global taken
    lappend taken($index) [list $x1 $x2]
}
proc is_free {index x1 x2} {
    global taken
    if {![info exists taken($index)]} {
        return 1
    }
    foreach span $taken($index) {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                             [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    } elseif {![$inst isFixed]} {
        continue
    }
    set index 0
    foreach row $rows {
        lassign $row y1 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
            take $index [expr {[$box xMin] - ([[$inst getMaster] isBlock] ? $keepout : 0)}] \
                        [expr {[$box xMax] + ([[$inst getMaster] isBlock] ? $keepout : 0)}]
        }
        incr index
    }
}
proc in_macro {x y} {
    foreach box $::macros {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# The free span of WIDTH nearest to (x, y), within four rows and 40 um
proc nearest_span {x y width} {
    global rows site_width dbu
    set best {}
    set index 0
    foreach row $rows {
        lassign $row y1 y2 row_x1 row_x2
        set dy [expr {abs(($y1 + $y2) / 2 - $y)}]
        if {$dy > 4 * ($y2 - $y1)} {
            incr index
            continue
        }
        set start [expr {$row_x1 + (($x - $width / 2 - $row_x1) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= 40 * $dbu} {incr step} {
            foreach x1 [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                set x2 [expr {$x1 + $width}]
                if {$x1 < $row_x1 || $x2 > $row_x2 || ![is_free $index $x1 $x2]} continue
                set cost [expr {abs($x1 + $width / 2 - $x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $x1]
                }
                break
            }
            if {$best ne "" && $step * $site_width > [lindex $best 0]} break
        }
        incr index
    }
    return $best
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set library sky130_fd_sc_hd__
proc place_cell {name master index x1} {
    global block rows
    set inst [odb::dbInst_create $block $master $name]
    set row [lindex $rows $index]
    $inst setOrient [[lindex $row 4] getOrient]
    $inst setLocation $x1 [lindex $row 0]
    $inst setPlacementStatus FIRM
    take $index $x1 [expr {$x1 + [$master getWidth]}]
    return $inst
}

set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set group 0
set spare_cells 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
        if {[in_macro $x $y]} continue
        set prefix [format spare_g%03d $group]

        # The tie cell keeps the free site on each side that the placement
        # padding asks of conb_1, with the two diodes beyond, because conb_1
        # breaks npc.2 beside some logic cells and a diode has no poly.
        set tie    [$db findMaster ${library}conb_1]
        set diode  [$db findMaster ${library}diode_2]
        set width  [expr {[$tie getWidth] + 2 * [$diode getWidth] + 2 * $site_width}]
        set found  [nearest_span $x $y $width]
        if {$found eq ""} {
            error "no room for spare group $prefix at ([expr {$x * $um}], [expr {$y * $um}])"
        }
        lassign $found cost index x1
        place_cell ${prefix}_diode_2_0 $diode $index $x1
        set tie_x [expr {$x1 + [$diode getWidth] + $site_width}]
        set tie_inst [place_cell ${prefix}_conb_1_0 $tie $index $tie_x]
        take $index $x1 [expr {$x1 + $width}]
        place_cell ${prefix}_diode_2_1 $diode $index [expr {$tie_x + [$tie getWidth] + $site_width}]
        incr spare_cells 3

        set low [odb::dbNet_create $block ${prefix}_tie_low]
        [$tie_inst findITerm LO] connect $low
        $tie_inst setDoNotTouch 1

        dict for {kind count} $spare_mix {
            if {$kind eq "conb_1" || $kind eq "diode_2"} continue
            set master [$db findMaster $library$kind]
            for {set k 0} {$k < $count} {incr k} {
                set found [nearest_span $x $y [$master getWidth]]
                if {$found eq ""} {
                    error "no room for ${prefix}_${kind}_$k"
                }
                lassign $found cost index x1
                set inst [place_cell ${prefix}_${kind}_$k $master $index $x1]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                        $iterm connect $low
                    }
                }

                # A dont_touch flop stops the tree builder, so the flop is
                # left free; its clock is tied and no tree reaches it.
                if {![string match sdf* $kind]} {
                    $inst setDoNotTouch 1
                }
                incr spare_cells
            }
        }
        $low setDoNotTouch 1
        incr group
    }
}
puts "spare groups: $group groups, $spare_cells cells"

report_design_area
write_db  $results/spares.odb
write_def $results/spares.def
