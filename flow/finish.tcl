# ------------------------------------------------------------------
# finish.tcl  Fill, final checks, database and parasitics
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_antennas -report_file $results/antenna.rpt

drt::check_drc -output_file $results/drc.rpt
set drc_markers [llength [regexp -all -inline -line {^violation type:} [exec cat $results/drc.rpt]]]
puts "router DRC markers: $drc_markers"

if {[info exists ::env(FINISH_HOOK)]} {
    source $::env(FINISH_HOOK)
}

# ------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------

# Both are written before extraction, which drops the router's patches.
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
# Parasitics
# ------------------------------------------------------------------

# Each corner is extracted with the kit's calibre-derived rules, maximum
# RC for the slow corner, nominal for the typical and minimum for the fast.
foreach {corner rules} [list slow $::env(RC_RULES_MAX) typical $::env(RC_RULES_NOM) fast $::env(RC_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $results/final_$corner.spef
}
read_spef -corner slow $results/final_slow.spef
read_spef -corner fast $results/final_fast.spef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_summary $results/final.txt "Final layout, clk_core at $::clk_core_period ns, extracted parasitics" \
    [list [list "router DRC markers" $drc_markers]]
write_clock_report $results/clock_tree.txt
