# ------------------------------------------------------------------
# global_place.tcl  First timing-driven global placement
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Placement guides
# ------------------------------------------------------------------

# A cell that matches a pattern of load_guides and stands beyond a macro
# row from the centre of its loads moves there, so that the long wire runs
# into it and not out of it; detailed placement then legalizes it. Loads
# are found through the buffers and inverters that the timing-driven
# placement added (those outside the units). Two passes let a register
# follow logic moved in the first.
proc final_loads {net depth} {
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$depth < 8 && [regexp {__(buf|inv|clkbuf|clkinv)_\d+$} $master] && ![string match u_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend loads {*}[final_loads [$iterm getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend loads $load
        }
    }
    return $loads
}

# Macro rows as y ranges; a move crosses a row when its two ends lie below
# and above the whole height of one
set row_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set row_spans [$box yMin] [$box yMax]
    }
}
proc crosses_row {y1 y2} {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    dict for {bottom top} $::row_spans {
        if {$low < $bottom && $high > $top} {
            return 1
        }
    }
    return 0
}

set guided {}
foreach pass {1 2} {
    foreach pattern $load_guides {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]] || [$inst isFixed]} continue
            incr matched
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [final_loads [$iterm getNet] 0] {
                    if {[$load getInst] eq $inst} continue
                    lassign [$load getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] == 0} continue
            set master [$inst getMaster]
            set box [$inst getBBox]
            set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set load_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            if {![crosses_row [expr {([$box yMin] + [$box yMax]) / 2}] $load_y]} continue
            $inst setLocation [expr {round($load_x - [$master getWidth] / 2.0)}] \
                [expr {round($load_y - [$master getHeight] / 2.0)}]
            dict set guided [$inst getName] $pass
        }
        if {$matched == 0} {
            error "placement guide: no cell matches $pattern"
        }
    }
}
puts "placement guides: [dict size $guided] cells moved to the centre of their loads across a macro row"

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db  $results/global_place.odb
write_def $results/global_place.def
