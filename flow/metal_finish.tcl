# ------------------------------------------------------------------
# metal_finish.tcl  Checks, netlist and extraction of stepping B
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Router checks
# ------------------------------------------------------------------

# Antenna repair may use only spare diodes, so any violation stops here.
tee -file $results/antenna.txt [list check_antennas -report_file $results/antenna.rpt]
if {![regexp {Found 0 net violations} [exec cat $results/antenna.txt]]} {
    error "antenna violations on the rerouted nets: see $results/antenna.rpt"
}

drt::check_drc -output_file $results/drc.rpt
set drc_markers [llength [regexp -all -inline -line {^violation type:} [exec cat $results/drc.rpt]]]
puts "router DRC markers: $drc_markers"
if {$drc_markers > 0} {
    error "$drc_markers router DRC markers: see $results/drc.rpt"
}

# ------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------

write_db  $results/final.odb
write_def $results/final.def

set physical_cells {}
foreach pattern $physical_only_cells {
    foreach cell [get_lib_cells -quiet */$pattern] {
        lappend physical_cells [get_name $cell]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $results/final.v

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------

foreach {corner rules} [list slow $::env(RC_RULES_MAX) typical $::env(RC_RULES_NOM) fast $::env(RC_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $results/final_$corner.spef
}
read_spef -corner slow $results/final_slow.spef
read_spef -corner fast $results/final_fast.spef

write_summary $results/final.txt "Stepping B, clk_core at $::clk_core_period ns, extracted parasitics" \
    [list [list "router DRC markers" $drc_markers]]

# Sign-off has read slews up to 9% above this extraction (run R18), so the
# pins of the rerouted nets keep 10% of the limit in hand.
set touched {}
foreach name [split [string trim [exec cat $::env(TOUCHED_NETS)]] \n] {
    dict set touched [string map {\\ {}} $name] 1
}
set_max_transition 0.45 [current_design]
with_output_to_variable slew_text { report_check_types -max_slew -violators -corner slow }
set slew_misses {}
foreach line [split $slew_text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {[llength $net] == 1 && [dict exists $touched [get_full_name $net]]} {
        lappend slew_misses "$pin_name $slew"
    }
}
puts "rerouted pins over 0.45 ns of slew: [llength $slew_misses]"
if {[llength $slew_misses] > 0} {
    error "pins of rerouted nets over 0.45 ns of slew: [join $slew_misses {, }]"
}
