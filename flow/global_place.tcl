# ------------------------------------------------------------------
# global_place.tcl  First timing-driven global placement
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Pipeline channel
# ------------------------------------------------------------------

# The FFT pipeline's cells are held to the logic channel between two macro
# rows, so that no stage is split across a row. Other cells may share the
# channel.
if {[llength $pipeline_channel]} {
    lassign $pipeline_channel pattern channel west east clearance
    set macro_rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict set macro_rows [$box yMin] [$box yMax]
        }
    }
    set bottoms [lsort -integer [dict keys $macro_rows]]
    set halo [expr {round($macro_halo * $dbu)}]
    set low  [expr {[dict get $macro_rows [lindex $bottoms [expr {$channel - 1}]]] + $halo}]
    set high [expr {[lindex $bottoms $channel] - $halo - round($clearance * $dbu)}]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block pipeline_channel]
    $region setRegionType INCLUSIVE
    set west [expr {max([$core xMin], round($west * $dbu))}]
    set east [expr {min([$core xMax], round($east * $dbu))}]
    odb::dbBox_create $region $west $low $east $high
    set group [odb::dbGroup_create $region pipeline_channel]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![$inst isFixed]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "pipeline channel %d: %d cells of %s in x %.1f to %.1f um, y %.1f to %.1f um" \
        $channel $members $pattern [expr {$west * $um}] [expr {$east * $um}] [expr {$low * $um}] [expr {$high * $um}]]
}

global_placement -timing_driven -density $place_density {*}$global_place_options

# The channel guides the global placement alone: later stages place and
# legalize with no region.
if {[llength $pipeline_channel]} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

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
