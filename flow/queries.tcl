# Buffers, inverters and delay cells that the layout adds are looked through.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The input port that drives a net, through repeaters alone, or "".
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The clock port of a clock net, through repeaters and clock gates, or "".
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Flops whose D pin a net reaches through repeaters.
proc flop_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flop_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# A reset synchronizer's first stage loads a reset port. A tied data pin is open from the
# first placement until the ties are shared.
proc synchronizer_first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    expr {$net ne "NULL" && [source_port $net] in {rst_n cfg_rst_n}}
}

# The through bus is three register stages with no logic between them, so its flops are
# found from the ports: the first stage loads ir_in_data and the third drives ir_out_data.
proc through_bus_stages {} {
    set block [ord::get_db_block]
    set first {}
    set second {}
    set third {}
    foreach bterm [$block getBTerms] {
        if {![string match {ir_in_data*} [$bterm getName]]} continue
        foreach flop [flop_loads [$bterm getNet]] {
            lappend first $flop
            foreach next [flop_loads [[$flop findITerm Q] getNet]] {
                lappend second $next
                lappend third {*}[flop_loads [[$next findITerm Q] getNet]]
            }
        }
    }
    foreach stage [list $first $second $third] {
        if {[llength $stage] != 98} {
            error "through bus: found [llength $stage] flops in a stage, expected 98"
        }
    }
    return [list $first $second $third]
}

# Cells added next to the through bus (port buffers, hold and repair buffers, ties and the
# last clock buffers) join the group of the flop that they serve, so that legalization
# keeps them in its window rather than above the corridor.
proc in_through_bus {inst} {
    set group [$inst getGroup]
    expr {$group ne "NULL" && [string match through_* [$group getName]]}
}

proc gather_through_bus_cells {} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![in_through_bus $inst] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set group [$inst getGroup]

        # A clock buffer joins only if every register that it clocks is on the bus.
        set clock_net [[$inst findITerm CLK] getNet]
        set driver [driver_of $clock_net]
        if {$driver ne "" && [is_repeater [$driver getInst]] && [[$driver getInst] getGroup] eq "NULL"} {
            set only_bus 1
            foreach load [$clock_net getITerms] {
                if {[$load isInputSignal] && ![in_through_bus [$load getInst]]} { set only_bus 0 }
            }
            if {$only_bus} {
                $group addInst [$driver getInst]
                incr joined
            }
        }

        # Data, reset and scan-data nets, through repeaters to the ports.
        set pending {}
        foreach pin {D Q Q_N RESET_B SCD} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$cell getGroup] ne "NULL"} continue
                if {[is_repeater $cell]} {
                    $group addInst $cell
                    incr joined
                    foreach pin [$cell getITerms] {
                        if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} { lappend pending [$pin getNet] }
                    }
                } elseif {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
                    $group addInst $cell
                    incr joined
                }
            }
        }
    }
    puts "through bus: $joined cells joined the register groups"
}

# Groups of at most SIZE points {x y item}, each within half of DIAMETER of its first
# point, so no two points of a group are further apart than DIAMETER. Seeds are taken from
# the west, and each seed takes its nearest free neighbours.
proc cluster_points {points size diameter} {
    set radius [expr {$diameter / 2.0}]
    set bin [expr {max(1, int(ceil($radius)))}]
    set bins [dict create]
    set order {}
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x y
        dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $index
        set free($index) 1
        lappend order [list $index $x $y]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

    set groups {}
    foreach entry $order {
        lassign $entry seed x y
        if {!$free($seed)} continue
        set near {}
        foreach column [list [expr {$x / $bin - 1}] [expr {$x / $bin}] [expr {$x / $bin + 1}]] {
            foreach row [list [expr {$y / $bin - 1}] [expr {$y / $bin}] [expr {$y / $bin + 1}]] {
                if {![dict exists $bins $column,$row]} continue
                foreach other [dict get $bins $column,$row] {
                    if {$other == $seed || !$free($other)} continue
                    lassign [lindex $points $other] other_x other_y
                    set distance [expr {hypot($other_x - $x, $other_y - $y)}]
                    if {$distance <= $radius} {
                        lappend near [list $other $distance]
                    }
                }
            }
        }
        set members [list $seed]
        foreach candidate [lrange [lsort -real -index 1 $near] 0 [expr {$size - 2}]] {
            lappend members [lindex $candidate 0]
        }
        set group {}
        foreach member $members {
            set free($member) 0
            lappend group [lindex $points $member]
        }
        lappend groups $group
    }
    return $groups
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places a new cell with its centre at a point, to be legalized later.
proc place_at {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
        [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ROUTES AROUND THE SRAMS
# Signal wires can't cross an SRAM, so a net whose ends lie on both sides of a row runs
# round it. Distances here follow the shortest such path, with its corners taken outside
# the macros' halos, where cells can stand, and inside the core. The SRAMs of one row count
# as one obstacle, since the passages between them are kept for the nets of the channels.
proc sram_obstacles {} {
    set margin [ord::microns_to_dbu [expr {$::macro_halo + 5.0}]]
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set row [list [$box yMin] [$box yMax]]
        if {[dict exists $rows $row]} {
            lassign [dict get $rows $row] left right
            dict set rows $row [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
        } else {
            dict set rows $row [list [$box xMin] [$box xMax]]
        }
    }
    set boxes {}
    dict for {row span} $rows {
        lassign $row bottom top
        lassign $span left right
        lappend boxes [list $left $bottom $right $top $margin]
    }
    return $boxes
}

proc segment_blocked {x0 y0 x1 y1 obstacles} {
    foreach box $obstacles {
        lassign $box left bottom right top
        if {$y0 == $y1} {
            if {$y0 > $bottom && $y0 < $top && max($x0, $x1) > $left && min($x0, $x1) < $right} {
                return 1
            }
        } elseif {$x0 > $left && $x0 < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
            return 1
        }
    }
    return 0
}

# The corner of a free L-shaped route from A to B, or an empty list.
proc free_corner {a b obstacles} {
    lassign $a ax ay
    lassign $b bx by
    foreach corner [list [list $bx $ay] [list $ax $by]] {
        lassign $corner cx cy
        if {![segment_blocked $ax $ay $cx $cy $obstacles] && ![segment_blocked $cx $cy $bx $by $obstacles]} {
            return $corner
        }
    }
    return {}
}

# The nearest point to POINT that lies outside every obstacle and its margin.
proc outside_obstacles {point obstacles} {
    lassign $point x y
    foreach box $obstacles {
        lassign $box left bottom right top margin
        set left [expr {$left - $margin}]
        set bottom [expr {$bottom - $margin}]
        set right [expr {$right + $margin}]
        set top [expr {$top + $margin}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

proc path_length {points} {
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Shortest rectilinear path from A to B among the obstacles, as a list of points. The
# nodes are the corners of the obstacles, each outside its halo.
proc route_path {a b obstacles} {
    set a [outside_obstacles $a $obstacles]
    set b [outside_obstacles $b $obstacles]
    set corner [free_corner $a $b $obstacles]
    if {[llength $corner]} {
        return [list $a $corner $b]
    }
    set core [[ord::get_db_block] getCoreArea]
    set nodes [list $a $b]
    foreach box $obstacles {
        lassign $box left bottom right top margin
        foreach x [list [expr {$left - $margin}] [expr {$right + $margin}]] {
            foreach y [list [expr {$bottom - $margin}] [expr {$top + $margin}]] {
                if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
                    lappend nodes [list $x $y]
                }
            }
        }
    }
    set count [llength $nodes]
    for {set index 0} {$index < $count} {incr index} {
        set cost($index) Inf
        set done($index) 0
    }
    set cost(0) 0
    set previous(0) -1
    while 1 {
        set here -1
        for {set index 0} {$index < $count} {incr index} {
            if {!$done($index) && $cost($index) != Inf && ($here < 0 || $cost($index) < $cost($here))} {
                set here $index
            }
        }
        if {$here < 0} {
            error "route_path: no way from $a to $b around the SRAMs"
        }
        if {$here == 1} break
        set done($here) 1
        for {set next 0} {$next < $count} {incr next} {
            if {$done($next)} continue
            set corner [free_corner [lindex $nodes $here] [lindex $nodes $next] $obstacles]
            if {![llength $corner]} continue
            set step [path_length [list [lindex $nodes $here] [lindex $nodes $next]]]
            if {$cost($here) + $step < $cost($next)} {
                set cost($next) [expr {$cost($here) + $step}]
                set previous($next) $here
                set via($next) $corner
            }
        }
    }
    set points [list $b]
    for {set index 1} {$previous($index) >= 0} {set index $previous($index)} {
        set points [linsert $points 0 [lindex $nodes $previous($index)] $via($index)]
    }
    return $points
}

# The point at DISTANCE along a path.
proc point_along {points distance} {
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step && $step > 0} {
            return [list [expr {$x0 + ($x1 - $x0) * $distance / $step}] [expr {$y0 + ($y1 - $y0) * $distance / $step}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}
