# The through bus is three register stages with no logic between them, so its flops are
# found from the ports: the first stage loads ir_in_data and the third drives ir_out_data.
proc flop_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc through_bus_stages {} {
    set block [ord::get_db_block]
    set first {}
    set second {}
    set third {}
    foreach bterm [$block getBTerms] {
        if {![string match {ir_in_data*} [$bterm getName]]} continue
        foreach flop [flop_loads [$bterm getNet]] {
            lappend first $flop
            set next [flop_loads [[$flop findITerm Q] getNet]]
            lappend second {*}$next
            foreach flop $next {
                lappend third {*}[flop_loads [[$flop findITerm Q] getNet]]
            }
        }
    }
    foreach stage [list $first $second $third] {
        if {[llength $stage] != 98} {
            error "through bus: found [llength $stage] flops in a stage, expected 98"
        }
    }
    foreach flop $third {
        if {[llength [[[$flop findITerm Q] getNet] getBTerms]] == 0} {
            error "through bus: [$flop getName] does not drive ir_out_data"
        }
    }
    return [list $first $second $third]
}
