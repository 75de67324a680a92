# ------------------------------------------------------------------
# final_report.tcl  Extracted timing of the final layout by unit
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/summary.tcl

set results $::env(RESULTS)
set report  $::env(REPORT)

read_spef -corner slow $results/final_slow.spef
read_spef -corner fast $results/final_fast.spef

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set period [get_property [get_clocks clk_core] period]
set title [format "%s, clk_core at %.3f ns, extracted parasitics" [file tail $::env(SDC_FILE)] $period]
write_summary $report $title

# ------------------------------------------------------------------
# Worst endpoint of each unit
# ------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one
set out [open $report a]
foreach {check corner} {max slow min fast} {
    with_output_to_variable text {
        report_checks -path_delay $check -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
            -format end -digits 3
    }
    set worst {}
    set failing {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} continue
        set unit [lindex [split $endpoint ./] 0]
        if {![string match u_* $unit]} {
            set unit ports
        }
        if {$slack < 0} {
            dict incr failing $unit
        }
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
            dict set worst $unit [list $slack $endpoint]
        }
    }
    puts $out "\n[expr {$check eq "max" ? "Setup" : "Hold"}] at the $corner corner\n"
    puts $out [format "%-22s %8s %10s  %s" unit failing "slack ns" "worst endpoint"]
    foreach unit [lsort [dict keys $worst]] {
        lassign [dict get $worst $unit] slack endpoint
        set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
        puts $out [format "%-22s %8d %10.3f  %s" $unit $count $slack $endpoint]
    }
}

# ------------------------------------------------------------------
# SRAM address paths
# ------------------------------------------------------------------

# The read address of port 1 reaches the macro's east and south edges
# through a gap, so its worst path is kept in the report.
foreach {port pins} {"port 0" {u_*.u_macro/addr0*} "port 1" {u_*.u_macro/addr1*}} {
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -to [get_pins $pins] -format full_clock -digits 3
    }
    puts $out "\nWorst SRAM $port address path at the slow corner\n$text"
}

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

foreach {check corner} {max slow min fast} {
    with_output_to_variable text {
        report_checks -path_delay $check -corner $corner -format full_clock -fields {fanout capacitance slew} -digits 3
    }
    puts $out "\n$text"
}
close $out
