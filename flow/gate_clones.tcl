# CLOCK GATE CLONES
# Synthesis gives each enable one clock gate, however many registers it has. On release
# 2.1's layout the three fit-pipe stage gates with 321 to 429 registers had four buffer
# levels below them (0.90 to 0.93 ns at slow), where gates of 64 to 162 registers had
# three (0.67 to 0.76 ns), and the tree builder balanced every other branch to them: the
# mean clk latency at slow was 1.659 ns. A gate with more than gate_clone_limit registers
# is therefore split into copies of at most gate_clone_size registers each, by location,
# before the tree is built. Each copy has the same inputs as the gate, so the copies
# open and close together, and the function of every register stays that of its gate.
#
# Sourced by flow/cts.tcl with the block loaded.

proc clone_groups {entries count} {
    # Splits {iterm x y} entries into count groups of near-equal size, each time across
    # the longer side of the group's bounding box.
    if {$count <= 1} { return [list $entries] }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 1 : 2}]
    set sorted [lsort -integer -index $axis $entries]
    set first_count [expr {$count / 2}]
    set cut [expr {([llength $sorted] * $first_count + $count / 2) / $count}]
    concat [clone_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [clone_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc clone_clock_gates {limit size} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set cloned 0
    set copies 0
    foreach gate $gates {
        set out_net [[$gate findITerm GCLK] getNet]
        if {$out_net eq "NULL"} continue
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
                error "gate clones: [$gate getName] drives [$inst getName], not a register"
            }
            lappend loads [list $iterm {*}[$inst getLocation]]
        }
        if {[llength $loads] <= $limit} continue
        set count [expr {([llength $loads] + $size - 1) / $size}]
        set groups [clone_groups $loads $count]
        set master [$gate getMaster]
        # The first group stays on the gate, which moves to its centre; each other group
        # gets a copy at its own centre.
        for {set index 0} {$index < $count} {incr index} {
            set group [lindex $groups $index]
            set x_sum 0
            set y_sum 0
            foreach entry $group {
                incr x_sum [lindex $entry 1]
                incr y_sum [lindex $entry 2]
            }
            set x [expr {$x_sum / [llength $group]}]
            set y [expr {$y_sum / [llength $group]}]
            if {$index == 0} {
                $gate setLocation $x $y
                continue
            }
            set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
            foreach iterm [$gate getITerms] {
                set net [$iterm getNet]
                set name [[$iterm getMTerm] getName]
                if {$name eq "GCLK" || $net eq "NULL"} continue
                # The scan-enable tree is dont_touch; the copy joins it as one more load.
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$copy findITerm $name] connect $net
                $net setDoNotTouch $kept
            }
            set copy_net [odb::dbNet_create $block "[$out_net getName]_copy$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        puts [format "gate clones: %s, %d registers in %d groups" [$gate getName] [llength $loads] $count]
        incr cloned
    }
    puts "gate clones: $cloned gates split, $copies copies added"
}
