# ------------------------------------------------------------------
# place.tcl  Repair, detailed placement and congestion
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Scan enable and test mode are held by case analysis in the functional
# constraints, which would leave their thousands of loads unbuffered. They
# are freed for the repair so that both get buffer trees.
unset_case_analysis [get_ports {scan_en scan_mode}]

estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

# Tie cells keep a free site on each side, because some neighbours break
# the npc.2 rule next to them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
    error "the constraints leave endpoints, clocks or loops unchecked"
}

# Spare flops have their clocks tied, so they are the only register pins
# that may lack a clock.
set spare_flops [llength [get_cells -quiet spare_*_sdfxtp_*]]
tee -quiet -file $results/unclocked.txt {check_setup -verbose -no_clock}
set unclocked 0
foreach line [split [exec cat $results/unclocked.txt] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        if {![string match spare_*_sdfxtp_*/CLK $pin]} {
            error "register pin $pin has no clock"
        }
        incr unclocked
    }
}
if {$unclocked != $spare_flops} {
    error "$unclocked unclocked register pins listed, against $spare_flops spare flops"
}

# Every supply pin of every instance must sit on VDD or VSS.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db  $results/placed.odb
write_def $results/placed.def

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------

tee -file $results/congestion.txt \
    [list global_route -allow_congestion -verbose -congestion_report_file $results/congestion.rpt]

# ------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------

# Each rail is fed only at its supply pins on the west and east edges, as
# in sign-off, and not over a bump array. The voltage is the slow corner's.
file delete $results/ir_drop.txt
foreach net_name {VDD VSS} volts [list $supply_volts 0.0] {
    set sources $results/$net_name.sources
    set file [open $sources w]
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file [format "%.3f, %.3f, %.3f, %.2f" [expr {[$box xCenter] * $um}] [expr {[$box yCenter] * $um}] \
                [expr {[$box getDY] * $um}] $volts]
        }
    }
    close $file
    tee -append -file $results/ir_drop.txt [list analyze_power_grid -net $net_name -vsrc $sources]
}
