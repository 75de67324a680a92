# ------------------------------------------------------------------
# endpoint_slack.tcl  Extracted slack at listed endpoints
# ------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl

read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set out [open $::env(REPORT) w]
puts $out [format "%-44s %12s %12s" endpoint "setup slow" "hold fast"]
foreach name [split [string trim [exec cat $::env(ENDPOINTS)]] \n] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "endpoint $name is not in the layout"
    }
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    puts $out [format "%-44s %12.3f %12.3f" [get_full_name $pin] $setup $hold]
}
close $out
puts [exec cat $::env(REPORT)]
