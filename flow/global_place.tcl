# ------------------------------------------------------------------
# global_place.tcl  First timing-driven global placement
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Register guides
# ------------------------------------------------------------------

# Each register that matches a pattern of load_guides is moved to the
# centre of its loads, found through the buffers and inverters that the
# timing-driven placement put behind it, so that a long wire to it runs
# before it and not after it; detailed placement then legalizes it.
proc final_loads {net depth} {
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$depth < 8 && [regexp {__(buf|inv|clkbuf|clkinv)_\d+$} $master]} {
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

set guided 0
foreach pattern $load_guides {
    set matched 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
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
        if {[llength $xs] == 0} {
            error "register guide: [$inst getName] has no placed load"
        }
        set master [$inst getMaster]
        set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2.0)}]
        set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2.0)}]
        $inst setLocation $x $y
        incr guided
    }
    if {$matched == 0} {
        error "register guide: no register matches $pattern"
    }
}
puts "register guides: $guided registers moved to the centre of their loads"

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db  $results/global_place.odb
write_def $results/global_place.def
