# ------------------------------------------------------------------
# clock_report.tcl  Clock arrivals and slews of one corner and mode
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Derates are left out, so each pin has one arrival and the skew is that
# of the tree itself. Sign-off applies them to the paths.
unset_timing_derate

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
    set parasitics extracted
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
    set parasitics placement
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

set network {}
set drives_clock {}
foreach pin [get_pins */*] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    lappend network $pin
    if {[get_property $pin direction] eq "output"} {
        dict set drives_clock [get_full_name [get_property $pin instance]] 1
    }
}

set port_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_nets [get_full_name [get_nets -of_objects $source]] 1
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# A sink is a clock pin of a cell that passes no clock on: a register, a
# macro or a latch. Buffers, inverters, clock gates and the antenna diodes
# on clock nets are tree nodes.
set out [open $::env(REPORT) w]
puts $out [join [list report $::env(CORNER) $::env(MODE) $parasitics] \t]
foreach pin $network {
    set name  [get_full_name $pin]
    set slew  [format %.4f [get_property $pin slew_max]]
    set owner [get_full_name [get_property $pin instance]]
    foreach clock [get_property $pin clocks] {
        set clock_name [get_full_name $clock]
        if {[get_property $pin is_clock] && ![dict exists $drives_clock $owner]} {
            set arrival [format %.4f [get_property $pin arrival_max_rise]]
            set direct  [dict exists $port_nets [get_full_name [get_nets -of_objects $pin]]]
            puts $out [join [list sink $clock_name $name $arrival $slew $direct] \t]
        } else {
            puts $out [join [list node $clock_name $name $slew] \t]
        }
    }
}
puts $out end
close $out
