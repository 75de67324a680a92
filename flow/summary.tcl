# ------------------------------------------------------------------
# summary.tcl  Timing and size summary of a layout stage
# ------------------------------------------------------------------

# Cells without logic, named in the settings
proc is_physical_only {master_name} {
    global physical_only_cells
    foreach pattern $physical_only_cells {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Mean arrival of a rising edge, midway between early and late, at the
# clock pins of a clock's flops at one corner. Macros and clock gates are
# left out, because they are no leaves of the register tree.
proc register_latencies {clock corner} {
    set head "($clock ^) r "
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        if {[string match *__sdlclkp_* [get_property [get_property $inst liberty_cell] name]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $latencies
}

# Least, mean and largest of a dict of latencies
proc spread {latencies} {
    set values [dict values $latencies]
    list [tcl::mathfunc::min {*}$values] \
         [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
         [tcl::mathfunc::max {*}$values]
}

# Writes one line a figure to file and to the log. Extra lines, given as
# {label value} pairs, follow the standard figures.
proc write_summary {file title {extra {}}} {
    global block dbu

    set cells      0
    set cell_area  0.0
    set buffers    0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
        if {[string match *__clkbuf_* [$master getName]] || [string match *__buf_* [$master getName]]} {
            incr buffers
        }
    }
    with_output_to_variable area_text { report_design_area }
    regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> design_area utilization

    set lines {}
    lappend lines [list "setup WNS slow (ns)"      [format %.3f [worst_slack -max -corner slow]]]
    lappend lines [list "setup TNS slow (ns)"      [format %.3f [total_negative_slack -max -corner slow]]]
    lappend lines [list "setup WNS fast (ns)"      [format %.3f [worst_slack -max -corner fast]]]
    lappend lines [list "hold WNS fast (ns)"       [format %.3f [worst_slack -min -corner fast]]]
    lappend lines [list "hold TNS fast (ns)"       [format %.3f [total_negative_slack -min -corner fast]]]
    lappend lines [list "hold WNS slow (ns)"       [format %.3f [worst_slack -min -corner slow]]]
    lappend lines [list "hold TNS slow (ns)"       [format %.3f [total_negative_slack -min -corner slow]]]
    lappend lines [list "slew violations"          [sta::max_slew_violation_count]]
    lappend lines [list "capacitance violations"   [sta::max_capacitance_violation_count]]
    lappend lines [list "fanout violations"        [sta::max_fanout_violation_count]]
    lappend lines [list "standard cells"           $cells]
    lappend lines [list "buffers"                  $buffers]
    lappend lines [list "cell area (um2)"          [format %.1f $cell_area]]
    lappend lines [list "design area (um2)"        $design_area]
    lappend lines [list "utilization (%)"          $utilization]
    foreach item $extra {
        lappend lines $item
    }

    set out [open $file w]
    puts $out "$title\n"
    foreach line $lines {
        puts $out [format "%-26s %12s" {*}$line]
    }
    close $out
    puts [exec cat $file]
}

# Register latency of each clock at each corner, and the arrival at each
# macro clock pin against the register mean of its clock.
proc write_clock_report {file} {
    global block
    set out [open $file w]
    puts $out [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers "least ns" "mean ns" "most ns" "spread ns"]
    foreach clock {clk_core clk_apb} {
        foreach corner {slow fast} {
            set latencies [register_latencies $clock $corner]
            lassign [spread $latencies] least mean most
            dict set means $clock $corner $mean
            puts $out [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [dict size $latencies] \
                $least $mean $most [expr {$most - $least}]]
        }
    }

    puts $out ""
    puts $out [format "%-36s %12s %12s" "macro clock pin" "slow - mean" "fast - mean"]
    set head "(clk_core ^) r "
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin_name {clk0 clk1} {
            set pin [get_pins [$inst getName]/$pin_name]
            set offsets {}
            foreach corner {slow fast} {
                with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
                set at [string first $head $text]
                scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
                lappend offsets [expr {($early + $late) / 2 - [dict get $means clk_core $corner]}]
            }
            puts $out [format "%-36s %12.3f %12.3f" [get_full_name $pin] {*}$offsets]
        }
    }
    close $out
    puts [exec cat $file]
}
