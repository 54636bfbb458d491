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
