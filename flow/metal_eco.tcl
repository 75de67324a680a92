# ------------------------------------------------------------------
# metal_eco.tcl  Stepping B logic mapped onto spare cells
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)
set library sky130_fd_sc_hd__

# ------------------------------------------------------------------
# Patch netlist
# ------------------------------------------------------------------

# Each gate of the mapped patch as {name kind {pin net ...}}
set patch_text [exec cat $::env(PATCH_NETLIST)]
set gates {}
foreach {match kind name pins} [regexp -all -inline {sky130_fd_sc_hd__(\w+)\s+(\S+)\s*\(([^;]*)\);} $patch_text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        lappend connections $pin [string trim $net]
    }
    lappend gates [list $name $kind $connections]
}
if {[llength $gates] == 0} {
    error "no gate in $::env(PATCH_NETLIST)"
}
foreach gate $gates {
    if {![dict exists $spare_mix [lindex $gate 1]]} {
        error "patch gate [lindex $gate 0] is a [lindex $gate 1], which no spare group holds"
    }
}

# ------------------------------------------------------------------
# Nets of the base by query
# ------------------------------------------------------------------

proc plain {name} {
    string map {\\ {}} $name
}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_DFF_P_$} [plain [$inst getName]] -> register]} {
        dict set flops $register $inst
    }
}
proc flop_pin {register pin} {
    global flops
    if {![dict exists $flops $register]} {
        error "register $register is not in the layout"
    }
    set iterm [[dict get $flops $register] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "register $register has no net on $pin"
    }
    return $iterm
}

# An input port's logic reads the port buffer's output, where there is one.
proc port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {__(clk)?buf_\d+$} [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Patch ports bound to base nets; outputs name the D pins that they take
set inputs    {}
set outputs   {}
set endpoints {}
for {set bit 0} {$bit < 12} {incr bit} {
    dict set inputs long_pixel\[$bit\] [[flop_pin u_warp_blend.diff_long\[$bit\] Q] getNet]
    dict set inputs apb_paddr\[$bit\]  [port_net apb_paddr\[$bit\]]
}
foreach {patch_port register count} {sat u_warp_blend.horizontal_sat 5 rdata u_regs.read_data 2} {
    for {set bit 0} {$bit < $count} {incr bit} {
        set d_pin [flop_pin $register\[$bit\] D]
        dict set inputs    ${patch_port}_next_a\[$bit\] [$d_pin getNet]
        dict set outputs   ${patch_port}_next_b\[$bit\] $d_pin
        dict set endpoints ${patch_port}_next_b\[$bit\] $d_pin
    }
}
dict set inputs apb_psel   [port_net apb_psel]
dict set inputs apb_pwrite [port_net apb_pwrite]

# The registers patched here must be exactly those whose next state the
# patched RTL changes, as the equivalence of the two synthesized netlists
# lists them.
set changed [lsort [split [string trim [exec cat $::env(CHANGED_POINTS)]] \n]]
set patched [lsort [lmap d_pin [dict values $outputs] {
    regsub {\$_DFF_P_$} [plain [[$d_pin getInst] getName]] {}
}]]
if {$changed ne $patched} {
    error "the patch changes $patched, where the patched RTL changes $changed"
}

# ------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set free_spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_(\w+)_\d+$} [$inst getName] -> kind]} {
        dict lappend free_spares $kind $inst
    }
}

# Fixed ends of each gate: a base net that it reads, which the router
# joins at its nearest pin, and a register that it drives. A base driver
# was sized for its old load alone, so its extra wire weighs five times
# an internal net's.
# An APB input may be read from the port buffer's net or from any net
# that a buffer of it drives, so each pin place carries its net. A
# register's output is read from its own net: a repair buffer behind it
# may already drive a large load (an inv_6 behind a clkbuf_1 read 0.49 ns
# with a spare on its net).
proc tap_nets {net {depth 0}} {
    set nets [list $net]
    if {$depth < 3} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend nets {*}[tap_nets [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $nets
}
# Wire on a weak driver counts for more: each place carries the factor
# 2 / drive of its net's driver (1 for a port).
proc drive_factor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> drive]} {
            return [expr {2.0 / max($drive, 1)}]
        }
    }
    return 1.0
}
proc pin_places {nets} {
    set places {}
    foreach net $nets {
        set factor [drive_factor $net]
        foreach iterm [$net getITerms] {
            if {$iterm in [dict values $::outputs]} continue
            lappend places [list {*}[centre [$iterm getInst]] $net $factor]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend places [list [$box xCenter] [$box yCenter] $net $factor]
        }
    }
    return $places
}
set tap_weight      5
set register_weight 2
set fixed_points {}
set tap_places {}
set net_gates {}
foreach gate $gates {
    lassign $gate name kind connections
    set ends {}
    dict for {pin net} $connections {
        if {[dict exists $inputs $net]} {
            set nets [expr {[string match apb_* $net] ? [tap_nets [dict get $inputs $net]] : [list [dict get $inputs $net]]}]
            lappend ends [list [pin_places $nets] $tap_weight]
            dict set tap_places $name $net [pin_places $nets]
        } elseif {[dict exists $outputs $net]} {
            set weight [expr {$kind eq "nor2_2" ? 2 * $register_weight : $register_weight}]
            lappend ends [list [list [centre [[dict get $outputs $net] getInst]]] $weight]
        } elseif {$net ni {1'b0 1'b1}} {
            dict lappend net_gates $net $name
        }
    }
    dict set fixed_points $name $ends
    dict set gate_kind $name $kind
    dict set gate_connections $name $connections
}

# A patch net driven by a nor2_2, whose pull-up is the weakest of the
# spares, counts twice, so that the gates on it lie closer together; so
# does the wire from a nor2_2 to the register that it feeds.
set net_weight {}
foreach gate $gates {
    lassign $gate name kind connections
    dict for {pin net} $connections {
        if {$pin in {X Y} && $kind eq "nor2_2"} {
            dict set net_weight $net 2
        }
    }
}

proc nearest {places x y} {
    set best {}
    foreach place $places {
        lassign $place px py net factor
        if {$factor eq ""} {
            set factor 1.0
        }
        set distance [expr {$factor * (abs($px - $x) + abs($py - $y))}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py $net]
        }
    }
    return $best
}

# Weighted wire of a gate on a spare, counting its patch neighbours where
# they have a spare already
proc gate_cost {name spare} {
    global fixed_points net_gates gate_connections chosen net_weight
    lassign [centre $spare] x y
    set cost 0
    foreach end [dict get $fixed_points $name] {
        lassign $end places weight
        set cost [expr {$cost + $weight * [lindex [nearest $places $x $y] 0]}]
    }
    dict for {pin net} [dict get $gate_connections $name] {
        if {![dict exists $net_gates $net]} continue
        foreach other [dict get $net_gates $net] {
            if {$other eq $name || ![dict exists $chosen $other]} continue
            lassign [centre [lindex [dict get $chosen $other] 0]] ox oy
            set weight [expr {[dict exists $net_weight $net] ? [dict get $net_weight $net] : 1}]
            set cost [expr {$cost + $weight * (abs($ox - $x) + abs($oy - $y))}]
        }
    }
    return $cost
}
proc best_spare {name} {
    global free_spares gate_kind
    set best {}
    foreach spare [dict get $free_spares [dict get $gate_kind $name]] {
        set cost [gate_cost $name $spare]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $spare]
        }
    }
    if {$best eq ""} {
        error "no free spare [dict get $gate_kind $name] for $name"
    }
    return [lindex $best 1]
}
proc take_spare {name spare} {
    global free_spares gate_kind chosen
    set kind [dict get $gate_kind $name]
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]
    dict set chosen $name [list $spare]
}
proc give_back {name} {
    global free_spares gate_kind chosen
    dict lappend free_spares [dict get $gate_kind $name] [lindex [dict get $chosen $name] 0]
    dict unset chosen $name
}

# Gates with the most fixed points go first; three passes then move each
# gate to the best spare with all its neighbours in place.
set chosen {}
set order [lmap item [lsort -integer -decreasing -index 1 \
    [lmap name [dict keys $fixed_points] {list $name [llength [dict get $fixed_points $name]]}]] {lindex $item 0}]
foreach name $order {
    take_spare $name [best_spare $name]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach name $order {
        give_back $name
        take_spare $name [best_spare $name]
    }

    # Two gates of one kind change spares where that shortens the wire of
    # both together.
    foreach first $order {
        foreach second $order {
            if {$first eq $second || [dict get $gate_kind $first] ne [dict get $gate_kind $second]} continue
            set spare_a [lindex [dict get $chosen $first] 0]
            set spare_b [lindex [dict get $chosen $second] 0]
            set now [expr {[gate_cost $first $spare_a] + [gate_cost $second $spare_b]}]
            dict set chosen $first [list $spare_b]
            dict set chosen $second [list $spare_a]
            if {[gate_cost $first $spare_b] + [gate_cost $second $spare_a] >= $now} {
                dict set chosen $first [list $spare_a]
                dict set chosen $second [list $spare_b]
            }
        }
    }
}

# Distance of each spare from the logic that it joins: the mean place of
# its fixed points and patch neighbours
dict for {name choice} $chosen {
    set spare [lindex $choice 0]
    lassign [centre $spare] sx sy
    set points [lmap end [dict get $fixed_points $name] {lrange [nearest [lindex $end 0] $sx $sy] 1 2}]
    dict for {pin net} [dict get $gate_connections $name] {
        if {![dict exists $net_gates $net]} continue
        foreach other [dict get $net_gates $net] {
            if {$other ne $name} {
                lappend points [centre [lindex [dict get $chosen $other] 0]]
            }
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    dict set chosen $name [list $spare [dict get $gate_kind $name] [dict get $gate_connections $name] \
        [expr {(abs($sx - $x) + abs($sy - $y)) * $um}]]
}

# ------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------

# A drive-2 spare with two transistors in series reaches some 150 um
# within the 0.5 ns slew limit at the slow corner (a nor2_2 read 0.91 ns
# over 200 um). A patch net whose loads lie farther from its driver gets
# an even number of spare inverters strung along its path, and its far
# loads move to the last of them.
set repeater_span [expr {round(150.0 * $dbu)}]
set nor_span      [expr {round(80.0 * $dbu)}]
set repeaters 0
dict for {net names} $net_gates {
    set driver {}
    set loads {}
    foreach name $names {
        dict for {pin pin_net} [lindex [dict get $chosen $name] 2] {
            if {$pin_net ne $net} continue
            if {$pin in {X Y}} {
                set driver $name
            } else {
                lappend loads [list $name $pin]
            }
        }
    }
    if {$driver eq ""} continue
    set span [expr {[lindex [dict get $chosen $driver] 1] eq "nor2_2" ? $nor_span : $repeater_span}]
    lassign [centre [lindex [dict get $chosen $driver] 0]] x0 y0
    set far {}
    set reach 0
    foreach load $loads {
        lassign [centre [lindex [dict get $chosen [lindex $load 0]] 0]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $span} {
            lappend far $load
            if {$distance > $reach} {
                set reach $distance
                set x1 $x
                set y1 $y
            }
        }
    }
    if {[llength $far] == 0} continue

    # Inverters are added while the far load lies beyond a stage's reach,
    # and one more where that leaves an odd number, each the spare within
    # reach of the one before that lies nearest the far load. The inverter
    # that only evens the count is the one within reach of both ends that
    # adds the least wire. Where no free spare fits, the one that adds the
    # least detour is taken, because the nearest may lie away from the load.
    set previous $net
    set px $x0
    set py $y0
    set index 0
    while {$index % 2 || abs($x1 - $px) + abs($y1 - $py) > ($index == 0 ? $span : $repeater_span)} {
        incr index
        if {$index > 20} {
            error [format "net %s needs more than 20 repeaters: driver at (%.1f, %.1f) um, far load at (%.1f, %.1f) um, last repeater at (%.1f, %.1f) um" \
                $net [expr {$x0 * $um}] [expr {$y0 * $um}] [expr {$x1 * $um}] [expr {$y1 * $um}] [expr {$px * $um}] [expr {$py * $um}]]
        }
        set stage [expr {$index == 1 ? $span : $repeater_span}]
        set best {}
        set left [expr {abs($x1 - $px) + abs($y1 - $py)}]
        set candidates {}
        foreach kind {inv_2 nand2_2} {
            if {[dict exists $free_spares $kind]} {
                foreach spare [dict get $free_spares $kind] {
                    lappend candidates [list $spare $kind]
                }
            }
        }
        foreach candidate $candidates {
            lassign $candidate spare kind
            lassign [centre $spare] sx sy
            set step [expr {abs($sx - $px) + abs($sy - $py)}]
            set rest [expr {abs($x1 - $sx) + abs($y1 - $sy)}]
            if {$left > $stage} {
                set fits [expr {$step <= $stage && $rest < $left}]
                set cost [expr {$fits ? $rest : 1e12 + $step + $rest}]
            } else {
                set fits [expr {$step <= $stage && $rest <= $repeater_span}]
                set cost [expr {$fits ? $step + $rest : 1e12 + $step + $rest}]
            }
            # A spare inverter is taken before a spare nand2 with its inputs
            # joined, which serves as one where the inverters nearby are used.
            if {$kind eq "nand2_2"} {
                set cost [expr {$cost + 1e6}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $spare $step $kind]
            }
        }
        if {$best eq ""} {
            error "no free spare inverter for a repeater of $net"
        }
        lassign $best cost spare step kind
        dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]
        set output ${net}_repeater$index
        set pins [expr {$kind eq "inv_2" ? [list A $previous Y $output] : [list A $previous B $previous Y $output]}]
        dict set chosen ${net}_repeater$index [list $spare $kind $pins [expr {$step * $um}]]
        set previous $output
        lassign [centre $spare] px py
        incr repeaters
    }
    foreach load $far {
        lassign $load name pin
        set choice [dict get $chosen $name]
        set connections [lindex $choice 2]
        dict set connections $pin $previous
        dict set chosen $name [lreplace $choice 2 2 $connections]
    }
    puts [format "net %s: %d repeaters over %.0f um" $net $index [expr {$reach * $um}]]
}
puts "repeaters: $repeaters"

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Patch outputs take the registers' D pins from the old next-state nets.
set patch_nets {}
proc patch_net {name} {
    global block inputs patch_nets
    if {[dict exists $inputs $name]} {
        return [dict get $inputs $name]
    }
    if {![dict exists $patch_nets $name]} {
        set net_name eco_b_[string map {\[ _ \] {}} $name]
        dict set patch_nets $name [odb::dbNet_create $block $net_name]
    }
    return [dict get $patch_nets $name]
}
dict for {name d_pin} $outputs {
    touch [$d_pin getNet]
    $d_pin disconnect
    set net [patch_net $name]
    $d_pin connect $net
    touch $net
}

# A constant input stays on its own group's tie cell; the high output
# gets a net when first used.
proc tie_net {spare high} {
    global block
    regexp {^(spare_g\d+)_} [$spare getName] -> group
    set tie [$block findInst ${group}_conb_1_0]
    set net [$block findNet ${group}_tie_[expr {$high ? "high" : "low"}]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${group}_tie_high]
        $tie setDoNotTouch 0
        [$tie findITerm HI] connect $net
        $tie setDoNotTouch 1
    }
    $net setDoNotTouch 0
    return $net
}

set report [open $results/spares_used.txt w]
puts $report [format "%-8s %-10s %-26s %10s  %s" gate kind spare "from (um)" pins]
dict for {name choice} $chosen {
    lassign $choice spare kind connections distance
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 0
            touch $net
            $iterm disconnect
        }
    }
    dict for {pin net_name} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare [$spare getName] has no pin $pin"
        }
        if {$net_name in {1'b0 1'b1}} {
            set net [tie_net $spare [expr {$net_name eq "1'b1"}]]
        } elseif {[dict exists $tap_places $name $net_name]} {
            lassign [centre $spare] sx sy
            set net [lindex [nearest [dict get $tap_places $name $net_name] $sx $sy] 3]
        } else {
            set net [patch_net $net_name]
        }
        $iterm connect $net
        touch $net
    }
    $spare setDoNotTouch 1
    puts $report [format "%-8s %-10s %-26s %10.1f  %s" $name $kind [$spare getName] $distance $connections]
}
close $report

# A spare group's tie net keeps its dont_touch once its used gates are gone.
dict for {name net} $touched {
    if {[string match spare_*_tie_* $name]} {
        $net setDoNotTouch 1
    }
}

set file [open $results/changed_endpoints.txt w]
dict for {name d_pin} $endpoints {
    puts $file "[[$d_pin getInst] getName]/[[$d_pin getMTerm] getName]"
}
close $file

set file [open $results/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
puts "metal ECO: [dict size $chosen] spare cells used, [dict size $touched] nets touched"

write_db  $results/patched.odb
write_def $results/patched.def
