# ------------------------------------------------------------------
# crossings.tcl  Row crossings of the pipelines in a placed layout
# ------------------------------------------------------------------

# Lists every data input of a pipeline's cells whose driver, found back
# through buffers and inverters, stands beyond a macro row from it, with
# the kinds of both ends. A crossing inside the FFT pipeline
# whose driver is not a register stops the stage: such a wire would cross
# a macro row inside a logic stage. Crossings into a pipeline from outside
# it and those of the reporting units are listed only.

source flow/open.tcl

set report $::env(REPORT)

# Units: name, cell patterns, and whether an inner crossing after logic fails
set units {
    fft        {u_fft.u_stage* u_fft.u_twiddle* u_fft.input_* u_fft.out_*} 1
    row_reader {u_row_reader.*}                                         0
    cross_power {u_cross_power.*}                                        0
}

# Pins that carry no data of the pipeline
set control_pins {CLK GATE SCD SCE RESET_B SET_B}

# Macro rows as y ranges, from the south
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set spans [$box yMin] [$box yMax]
    }
}
if {[dict size $spans] == 0} {
    error "crossings: no macro in the layout"
}
set rows [lsort -integer -stride 2 -index 0 $spans]

# A wire crosses a macro row when its two ends lie below and above the
# whole height of the row; an end beside a macro, in a row's gap or past
# its end, crosses nothing.
proc crosses_row {y1 y2} {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach {bottom top} $::rows {
        if {$low < $bottom && $high > $top} {
            return 1
        }
    }
    return 0
}

proc is_buffer {inst} {
    regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]
}

# Driving pin of a net, back through buffers and inverters
proc source_of {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$depth < 16 && [is_buffer $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [source_of [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
        return $iterm
    }
    return ""
}

proc member {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set out [open $report w]
puts $out "Row crossings of pipeline data inputs in [file tail $::env(INPUT_DB)]"
puts $out "Macro rows (um): [lmap {bottom top} $rows {format %.1f-%.1f [expr {$bottom * $um}] [expr {$top * $um}]}]"
puts $out ""

set failures 0
foreach {unit patterns strict} $units {
    set count 0
    set kinds {}
    set examples {}
    set cells 0
    foreach inst [$block getInsts] {
        if {![member [$inst getName] $patterns]} continue
        incr cells
        set load_y [centre_y $inst]
        set load_kind [expr {[[$inst getMaster] isSequential] ? "register" : "logic"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in $control_pins} continue
            set source [source_of [$iterm getNet] 0]
            if {$source eq ""} continue
            set driver [$source getInst]
            if {![crosses_row [centre_y $driver] $load_y]} continue
            set inside [member [$driver getName] $patterns]
            set driver_kind [expr {[[$driver getMaster] isSequential] ? "register" : "logic"}]
            set key "[expr {$inside ? {inner} : {into}}] $driver_kind -> $load_kind"
            dict incr kinds $key
            incr count
            if {![dict exists $examples $key]} {
                dict set examples $key "[$driver getName] -> [$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {$strict && $inside && $driver_kind ne "register"} {
                incr failures
            }
        }
    }
    if {$cells == 0} {
        error "crossings: no cell of $unit matches $patterns"
    }
    puts $out [format "%-12s %6d cells, %5d data inputs driven from across a macro row" $unit $cells $count]
    foreach key [lsort [dict keys $kinds]] {
        puts $out [format "    %-34s %5d   e.g. %s" $key [dict get $kinds $key] [dict get $examples $key]]
    }
}
close $out
puts [exec cat $report]

if {$failures > 0} {
    error "crossings: $failures inputs of the FFT pipeline are driven across a macro row by logic, see $report"
}
