# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins and scan flops
# ------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)

set design  $::env(DESIGN)
set results $::env(RESULTS)

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [$db getTech]

# ------------------------------------------------------------------
# Cell area with scan flops
# ------------------------------------------------------------------

# Each plain flop has a mux-D twin of the same drive
set scan_twin {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
        incr flop_count
    } elseif {[string match *__df* $name] || [string match *__edf* $name]} {
        error "no scan twin for $name ([$inst getName])"
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [$site getWidth]
set row_height  [$site getHeight]

set core_target [expr {($cell_area + $macro_area) / ($utilization_pct / 100.0)}]
set core_rows   [expr {round(sqrt($core_target / $core_aspect) * $dbu / $row_height)}]
set core_sites  [expr {round($core_aspect * $core_rows * $row_height / double($site_width))}]

# The outline was frozen with the RTL. The derivation above is still
# reported, so that a netlist which no longer fits it shows.
set derived_rows  $core_rows
set derived_sites $core_sites
set core_rows     $frozen_core_rows
set core_sites    $frozen_core_sites

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x    [expr {$margin_sites * $site_width}]
set margin_y    [expr {$margin_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set um [expr {1.0 / $dbu}]
initialize_floorplan \
    -site        $site_name \
    -die_area    [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]] \
    -core_area   [list [expr {$margin_x * $um}] [expr {$margin_y * $um}] \
                       [expr {($margin_x + $core_width) * $um}] [expr {($margin_y + $core_height) * $um}]]
make_tracks

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set orientation_name {N R0 S R180 FN MY FS MX}

proc snap {value step} {
    expr {int(round(double($value) / $step)) * $step}
}

proc snap_up {value step} {
    expr {int(ceil(double($value) / $step)) * $step}
}

proc snap_down {value step} {
    expr {int(floor(double($value) / $step)) * $step}
}

# Macros are found by the wrapper instance that holds them
set macro_by_wrapper {}
foreach inst $macros {
    dict set macro_by_wrapper [lindex [split [$inst getName] .] 0] $inst
}

set macro_width  [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set top_step     [expr {round($macro_top_step * $dbu)}]
set top_offset   [expr {round($macro_top_offset * $dbu)}]
set halo         [expr {round($macro_halo * $dbu)}]

set row_top    $core_ly
set row_number 0
foreach row $macro_rows {
    lassign $row band orientation layout names
    incr row_number

    # Top edge on the 6.9 um step, nearest to the band asked for
    set top [expr {$row_top + round($band * $dbu) + $macro_height}]
    set top [expr {[snap [expr {$top - $top_offset}] $top_step] + $top_offset}]
    set bottom [expr {$top - $macro_height}]

    # A spread row is flush with both core edges, because a row piece under
    # 14 um beside a macro would get no tap. A centred row keeps one gap.
    # A row of given gaps is flush with both edges too: macros west of the
    # gap named rest are placed from the west edge and those east of it
    # from the east edge, each rounded away from its edge to a whole site,
    # so every given gap is a minimum and rest takes what is left.
    set count [llength $names]
    set free  [expr {$core_width - $count * $macro_width}]
    set xs    {}
    switch -- [lindex $layout 0] {
        spread {
            set gap [expr {$free / double($count - 1)}]
            for {set index 0} {$index < $count - 1} {incr index} {
                lappend xs [snap [expr {$core_lx + $index * ($macro_width + $gap)}] $site_width]
            }
            lappend xs [expr {$core_ux - $macro_width}]
        }
        centre {
            set gap   [expr {round($centre_gap * $dbu)}]
            set first [expr {($core_lx + $core_ux - $count * $macro_width - ($count - 1) * $gap) / 2}]
            for {set index 0} {$index < $count} {incr index} {
                lappend xs [snap [expr {$first + $index * ($macro_width + $gap)}] $site_width]
            }
        }
        gaps {
            set widths [lrange $layout 1 end]
            set rest   [lsearch $widths rest]
            if {[llength $widths] != $count - 1 || [llength [lsearch -all $widths rest]] != 1} {
                error "row $row_number: $count macros need [expr {$count - 1}] gaps with one of them rest"
            }
            set gaps [lmap width $widths {expr {$width eq "rest" ? 0 : round($width * $dbu)}}]
            set x $core_lx
            for {set index 0} {$index <= $rest} {incr index} {
                lappend xs [snap_up $x $site_width]
                set x [expr {$x + $macro_width + [lindex $gaps $index]}]
            }
            set east {}
            set x [expr {$core_ux - $macro_width}]
            for {set index [expr {$count - 1}]} {$index > $rest} {incr index -1} {
                set east [linsert $east 0 [snap_down $x $site_width]]
                set x [expr {$x - $macro_width - [lindex $gaps $index-1]}]
            }
            set xs [concat $xs $east]
        }
        default {
            error "row $row_number: unknown layout $layout"
        }
    }
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set gap [expr {$right - $left - $macro_width}]
        if {$gap < $min_gap * $dbu} {
            error "row $row_number: gap of [expr {$gap * $um}] um is under $min_gap um"
        }
    }

    foreach name $names x $xs {
        if {![dict exists $macro_by_wrapper $name]} {
            error "no macro inside $name"
        }
        set inst [dict get $macro_by_wrapper $name]
        place_macro -macro_name [$inst getName] -location [list [expr {$x * $um}] [expr {$bottom * $um}]] \
            -orientation [dict get $orientation_name $orientation] -exact
        odb::dbBox_create $inst $halo $halo $halo $halo
        lappend row_x($row_number) $x
    }

    # Soft blockages over the gaps keep logic out of the bus channels, and
    # reach gap_mouth beyond the row into the bands where the buses fan out.
    set mouth [expr {round($gap_mouth * $dbu)}]
    foreach left [lrange $row_x($row_number) 0 end-1] right [lrange $row_x($row_number) 1 end] {
        set box [list [expr {($left + $macro_width) * $um}] [expr {max($core_ly, $bottom - $mouth) * $um}] \
                      [expr {$right * $um}] [expr {min($core_uy, $top + $mouth) * $um}]]
        create_blockage -region $box -soft
    }

    # The address pins of both ports come out at the macro's lower corners.
    # Soft blockages below them keep the placer's logic away, so that the
    # address buses and the wires past the corner find tracks. Hard or
    # partial blockages would cover the tap cells there.
    if {[llength $corner_keepout] && $row_number in $corner_keepout_rows} {
        lassign $corner_keepout keep_width keep_height
        set keep_lx [expr {round($keep_width * $dbu)}]
        set keep_ly [expr {round($keep_height * $dbu)}]
        set keep_top [expr {$bottom - $halo}]
        set keep_bottom [expr {max($core_ly, $keep_top - $keep_ly)}]
        foreach x $row_x($row_number) {
            foreach box_x [list [expr {$x - $halo}] [expr {$x + $macro_width + $halo - $keep_lx}]] {
                set box [list [expr {max($core_lx, $box_x) * $um}] [expr {$keep_bottom * $um}] \
                              [expr {min($core_ux, $box_x + $keep_lx) * $um}] [expr {$keep_top * $um}]]
                create_blockage -region $box -soft
            }
        }
    }

    set row_bottom($row_number) $bottom
    set row_top $top
}

if {$row_top + $halo > $core_uy} {
    error "macro rows reach [expr {$row_top * $um}] um, above the core top at [expr {$core_uy * $um}] um"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set south_pins {}
set west_pins  {}
set pin_file [open $pin_order_file]
foreach line [split [read $pin_file] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge position port
    lappend ${edge}_pins $port
}
close $pin_file

set bterm_count [llength [$block getBTerms]]
if {[llength $south_pins] + [llength $west_pins] != $bterm_count} {
    error "$pin_order_file lists [expr {[llength $south_pins] + [llength $west_pins]}] pins, the design has $bterm_count"
}

# South edge: the pixel group is centred in the west half, the status and
# HDR groups in the east half, each in the file's order.
set met2_pitch  [[$tech findLayer $south_pin_layer] getPitchX]
set met2_offset [[$tech findLayer $south_pin_layer] getOffsetX]
set south_step  [expr {$south_pin_tracks * $met2_pitch}]

set pixel_pins  {}
set output_pins {}
foreach port $south_pins {
    if {[string match pix_* $port]} {
        if {[llength $output_pins]} {
            error "pixel pin $port follows the output pins in $pin_order_file"
        }
        lappend pixel_pins $port
    } else {
        lappend output_pins $port
    }
}

foreach group [list $pixel_pins $output_pins] centre [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]] {
    set x [expr {$centre - ([llength $group] - 1) * $south_step / 2}]
    set x [expr {[snap [expr {$x - $met2_offset}] $met2_pitch] + $met2_offset}]
    foreach port $group {
        place_pin -pin_name $port -layer $south_pin_layer -location [list [expr {$x * $um}] 0] -force_to_die_boundary
        incr x $south_step
    }
}

# West edge: south to north across the south band, beside the registers
set met3_pitch  [[$tech findLayer $west_pin_layer] getPitchY]
set met3_offset [[$tech findLayer $west_pin_layer] getOffsetY]
set band_low    $core_ly
set band_high   [expr {$row_bottom(1) - $halo}]
set tracks      [expr {min($west_pin_tracks_max, ($band_high - $band_low) / ([llength $west_pins] * $met3_pitch))}]
if {$tracks < 2} {
    error "[llength $west_pins] west pins do not fit the south band"
}
set west_step [expr {$tracks * $met3_pitch}]
set y [expr {($band_low + $band_high - ([llength $west_pins] - 1) * $west_step) / 2}]
set y [expr {[snap [expr {$y - $met3_offset}] $met3_pitch] + $met3_offset}]
foreach port $west_pins {
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 [expr {$y * $um}]] -force_to_die_boundary
    incr y $west_step
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# The twin has extra pins, so each flop is made anew under its own name
# and joined to its old nets. The scan enable is joined now, and the scan
# inputs are stitched after the first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $old_master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $old_master]] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
}

# ------------------------------------------------------------------
# Report and results
# ------------------------------------------------------------------

set report [open $results/floorplan.txt w]
puts $report [format "%-28s %12d" "cells" $cell_count]
puts $report [format "%-28s %12d" "flops (scan)" $flop_count]
puts $report [format "%-28s %12.1f" "cell area um2 (scan)" $cell_area]
puts $report [format "%-28s %12.1f" "macro area um2" $macro_area]
puts $report [format "%-28s %12.1f" "core target um2" $core_target]
puts $report [format "%-28s %12.3f x %.3f" "core um" [expr {$core_width * $um}] [expr {$core_height * $um}]]
puts $report [format "%-28s %12.1f" "core area um2" [expr {$core_width * $core_height * $um * $um}]]
puts $report [format "%-28s %12.3f x %.3f" "die um" [expr {$die_width * $um}] [expr {$die_height * $um}]]
puts $report [format "%-28s %12.1f" "die area um2" [expr {$die_width * $die_height * $um * $um}]]
puts $report [format "%-28s %12.3f x %.3f" "margins um (x, y)" [expr {$margin_x * $um}] [expr {$margin_y * $um}]]
puts $report [format "%-28s %12.3f x %.3f" "derived core um" \
    [expr {$derived_sites * $site_width * $um}] [expr {$derived_rows * $row_height * $um}]]
puts $report [format "%-28s %12.5f" "core aspect" [expr {double($core_width) / $core_height}]]
puts $report [format "%-28s %12.5f" "die aspect" [expr {double($die_width) / $die_height}]]
puts $report [format "%-28s %12.2f" "utilization pct" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height * $um * $um)}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-28s %12.3f %10.3f %s" [$inst getName] \
        [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] [$inst getOrient]]
}
close $report
puts [exec cat $results/floorplan.txt]
report_design_area

write_db  $results/floorplan.odb
write_def $results/floorplan.def
