# ------------------------------------------------------------------
# report.tcl  Placed timing at one clk_core period
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)
set period  $::env(CLK_CORE_PERIOD)
set report  $results/timing_$period.txt

estimate_parasitics -placement

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

with_output_to_variable text {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_design_area
}
set summary [open $report w]
puts $summary "clk_core period $period ns, ss_100C_1v60, placement parasitics, ideal clocks\n"
puts $summary $text

# ------------------------------------------------------------------
# Worst endpoint of each unit
# ------------------------------------------------------------------

with_output_to_variable text {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
}
set worst     {}
set endpoints {}
set failing   {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} continue
    set unit [lindex [split $endpoint ./] 0]
    if {![string match u_* $unit]} {
        set unit ports
    }
    dict incr endpoints $unit
    if {$slack < 0} {
        dict incr failing $unit
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $endpoint]
    }
}

puts $summary [format "%-22s %9s %8s %10s  %s" unit endpoints failing "slack ns" "worst endpoint"]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack endpoint
    set fail [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $summary [format "%-22s %9d %8d %10.3f  %s" $unit [dict get $endpoints $unit] $fail $slack $endpoint]
}
puts $summary ""

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

set ranked [lsort -real -index 1 [lmap {unit item} $worst {list $unit [lindex $item 0] [lindex $item 1]}]]
foreach item [lrange $ranked 0 5] {
    lassign $item unit slack endpoint
    set target [expr {$unit eq "ports" ? [get_ports $endpoint] : [get_pins $endpoint]}]
    with_output_to_variable text {
        report_checks -path_delay max -to $target -format full_clock -fields {fanout capacitance slew} -digits 3
    }
    puts $summary "Worst path of $unit"
    puts $summary $text
}
close $summary

puts [exec head -40 $report]
