# ------------------------------------------------------------------
# layout_checks.tcl  Wiring check of the layout tool
# ------------------------------------------------------------------

# check_wiring is the layout tool's own trace of opens, dead ends and
# rings by metal alone. The finish stage sources this file after the
# router check.
set wiring_faults [check_wiring]
set report [open $results/wiring.txt w]
puts $report [format "%-26s %12d" "wiring faults" $wiring_faults]
close $report
