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
# SRAM read paths
# ------------------------------------------------------------------

# Read data leaves the macro on the falling clock edge and is captured on
# the next rising one, half a cycle later. The macro's view is typical
# only, so this slack is an estimate at the slow corner.
set paths [find_timing_paths -path_delay max -corner slow -from [get_pins u_*.u_macro/dout*] -sort_by_slack]
if {![llength $paths]} {
    error "no SRAM read path found"
}
set path [lindex $paths 0]
puts $out [format "\nWorst SRAM read path at the slow corner (typical SRAM view, an estimate)\nslack %.3f ns  %s -> %s" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# ------------------------------------------------------------------
# Five worst setup paths
# ------------------------------------------------------------------

puts $out "\nFive worst setup paths at the slow corner\n"
puts $out [format "%8s  %-20s %-20s %s" "slack ns" "start unit" "end unit" "start -> end"]
set paths {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1] {
    lappend paths [list [get_property $path slack] $path]
}
foreach entry [lrange [lsort -real -index 0 $paths] 0 4] {
    set path [lindex $entry 1]
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    set units {}
    foreach name [list $from $to] {
        set unit [lindex [split $name ./] 0]
        lappend units [expr {[string match u_* $unit] ? $unit : "ports"}]
    }
    puts $out [format "%8.3f  %-20s %-20s %s -> %s" [get_property $path slack] {*}$units $from $to]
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
