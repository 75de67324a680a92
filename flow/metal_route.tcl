# ------------------------------------------------------------------
# metal_route.tcl  Routes the ECO's nets with all others held
# ------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)
source $::env(LAYOUT_OPTIONS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

set results $::env(RESULTS)
set block   [ord::get_db_block]

set touched {}
foreach name [split [string trim [exec cat $::env(TOUCHED_NETS)]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the layout"
    }
    dict set touched $name $net
}

# ------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------

# The router moves any regular net that it sees, clock trunks included,
# and a fixed wire type does not stop it. Every net outside the ECO so
# becomes special, its wires copied shape for shape into special wires,
# which the router only avoids.
set shape_itr [odb::new_dbWireShapeItr]
set shape     [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shape_itr begin $wire
        while {[$shape_itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
                continue
            }
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $results/metal_route_drc.rpt \
    -droute_end_iter      $droute_end_iter \
    {*}[tool_metal_route_options]

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

check_antennas -report_file $results/metal_antenna.rpt

# Only the ECO's nets are written back, so the held copies go first: DEF
# can't hold a special wire with odd sides, as some patches have.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroySWires $net
    }
}
write_def $results/routed_nets.def
