# LOGIC QUERIES
# The base netlist is read as logic: each cell's Liberty function is evaluated on values
# given to registers and ports, and a net's support is the set of registers and ports that
# reach it through logic alone.
# The database keeps the backslashes of escaped names, which the patterns leave out.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc register_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] registers, expected one"
    }
    return [lindex $found 0]
}

proc is_sequential {inst} {
    regexp {^(sg13g2_sdf|sg13g2_df|sg13g2_.*lgcp|RM_)} [[$inst getMaster] getName]
}

proc output_function {master pin} {
    set key $master/$pin
    if {![info exists ::eco_functions($key)]} {
        set lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0] -filter "name == $pin"]
        set function [get_property [lindex $lib_pin 0] function]
        set ::eco_functions($key) [string map {* && + || ! !} $function]
    }
    return $::eco_functions($key)
}

# Value of a net with the given values of registers (by instance) and ports; others are 0.
proc net_value {net values} {
    upvar $values given
    if {[info exists ::eco_cache([$net getName])]} { return $::eco_cache([$net getName]) }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [expr {[info exists given([$bterm getName])] ? $given([$bterm getName]) : 0}]
        }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_sequential $inst]} {
        set value [expr {[info exists given([$inst getName])] ? $given([$inst getName]) : 0}]
        set result [expr {$pin eq "Q_N" ? !$value : $value}]
    } elseif {$master eq "sg13g2_tiehi"} {
        set result 1
    } elseif {$master eq "sg13g2_tielo"} {
        set result 0
    } else {
        set function [output_function $master $pin]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input [[$iterm getMTerm] getName]
            set function [regsub -all "\\m$input\\M" $function [net_value [$iterm getNet] given]]
        }
        set result [expr $function]
    }
    set ::eco_cache([$net getName]) $result
    return $result
}

proc evaluate {net assignment} {
    array unset ::eco_cache
    array set values $assignment
    net_value $net values
}

# Registers and input ports that reach a net through logic alone.
proc support {net} {
    set name [$net getName]
    if {[info exists ::eco_support($name)]} { return $::eco_support($name) }
    set ::eco_support($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            lappend found [$inst getName]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[support [$iterm getNet]]
                }
            }
        }
    }
    set ::eco_support($name) [lsort -unique $found]
    return $::eco_support($name)
}

# Nets of the logic cone behind an input pin, nearest first.
proc cone_nets {iterm limit} {
    set nets {}
    set queue [list [$iterm getNet]]
    while {[llength $queue] && [llength $nets] < $limit} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $nets} continue
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq "" || [is_sequential [$driver getInst]]} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
    return $nets
}

# Nets within a few cells downstream of some registers that depend on exactly those
# registers and compute FUNCTION of them, a Tcl expression of r0, r1, ... in their order.
# Returns {net inverted}, or "" when no net does.
proc find_function_net {registers function depth} {
    set names [lsort [lmap inst $registers { $inst getName }]]
    set frontier {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
        }
    }
    set seen {}
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[is_sequential $inst] || [$inst getName] in $seen} continue
                lappend seen [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        foreach net $next {
            if {[support $net] ne $names} continue
            set matches 1
            set inverse 1
            for {set code 0} {$code < (1 << [llength $registers])} {incr code} {
                set assignment {}
                set index 0
                foreach inst $registers {
                    set r$index [expr {($code >> $index) & 1}]
                    lappend assignment [$inst getName] [set r$index]
                    incr index
                }
                set wanted [expr $function]
                set value [evaluate $net $assignment]
                if {$value != $wanted} { set matches 0 }
                if {$value == $wanted} { set inverse 0 }
            }
            if {$matches} { return [list $net 0] }
            if {$inverse} { return [list $net 1] }
        }
        set frontier $next
    }
    return ""
}

# SPARE CELLS
# A new gate takes the free spare of its kind nearest to the pins that it will join.
proc take_spare {master anchor} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[$inst getName] in $::eco_used} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $anchor 0]) \
            + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $anchor 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    if {$best eq ""} { error "eco: no free spare $master" }
    lappend ::eco_used [[lindex $best 0] getName]
    return [lindex $best 0]
}

proc net_location {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Connects a pin to a net, taking it off its tie first. Nets and cells under dont_touch
# are released for the edit, since the base flow protects ties, trees and spares.
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend ::eco_touched $old
    }
    $iterm connect $net
    lappend ::eco_touched $net
}

# Places one gate of MASTER on spare cells: inputs are the nets in pin order, and the
# output goes to a new net of the given name.
proc spare_gate {master inputs name {extra_points {}}} {
    set points [concat [lmap net $inputs { net_location $net }] $extra_points]
    set inst [take_spare $master [centre $points]]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend pins $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    foreach iterm $pins input $inputs {
        join_pin $iterm $input
    }
    join_pin $output $net
    lappend ::eco_gates [list [$inst getName] $master $name]
    return $net
}

# FANOUT
# The kit's Liberty allows eight loads on every net. A net of the base that already has
# eight is tapped behind one of its own buffers or inverters that has room, with the
# literal's sense turned for each inverter on the way.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc tap {literal} {
    lassign $literal net inverted
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] candidate flipped
        set queue [lrange $queue 1 end]
        if {[$candidate getName] in $seen} continue
        lappend seen [$candidate getName]
        if {[load_count $candidate] < $::eco_fanout} {
            if {$candidate ne $net} {
                puts $::report "tap: [$net getName] has [load_count $net] loads, taken at [$candidate getName]"
            }
            return [list $candidate [expr {$inverted ^ $flipped}]]
        }
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[string match sg13g2_buf_* $master]} {
                    lappend queue [list [$output getNet] $flipped]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend queue [list [$output getNet] [expr {!$flipped}]]
                }
            }
        }
    }
    error "eco: no copy of [$net getName] with fewer than $::eco_fanout loads"
}

# AND of literals, each {net inverted}, from nand2, nor2 and inverters: two true inputs
# make an inverted one by nand2, two inverted ones a true one by nor2. Returns {net inverted}.
proc and_tree {literals prefix} {
    set literals [lmap literal $literals { tap $literal }]
    set level 0
    while {[llength $literals] > 1} {
        set true_list {}
        set inverted_list {}
        foreach literal $literals {
            if {[lindex $literal 1]} { lappend inverted_list $literal } else { lappend true_list $literal }
        }
        set next {}
        set index 0
        while {[llength $true_list] >= 2} {
            set pair [lrange $true_list 0 1]
            set true_list [lrange $true_list 2 end]
            lappend next [list [spare_gate sg13g2_nand2_1 [lmap item $pair { lindex $item 0 }] ${prefix}_${level}_$index] 1]
            incr index
        }
        while {[llength $inverted_list] >= 2} {
            set pair [lrange $inverted_list 0 1]
            set inverted_list [lrange $inverted_list 2 end]
            lappend next [list [spare_gate sg13g2_nor2_1 [lmap item $pair { lindex $item 0 }] ${prefix}_${level}_$index] 0]
            incr index
        }
        # One of each left: the true one is inverted and joins the other in a nor2.
        if {[llength $true_list] && [llength $inverted_list]} {
            set flipped [spare_gate sg13g2_inv_1 [list [lindex $true_list 0 0]] ${prefix}_${level}_${index}_n]
            lappend next [list [spare_gate sg13g2_nor2_1 [list $flipped [lindex $inverted_list 0 0]] ${prefix}_${level}_$index] 0]
        } else {
            lappend next {*}$true_list {*}$inverted_list
        }
        set literals $next
        incr level
    }
    return [lindex $literals 0]
}

proc true_net {literal name} {
    if {![lindex $literal 1]} { return [lindex $literal 0] }
    spare_gate sg13g2_inv_1 [list [lindex $literal 0]] $name
}

# The net that an input pin reads, through the repeaters of the base layout.
proc port_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { return [$output getNet] }
            }
        }
    }
    return $net
}
