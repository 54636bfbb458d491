# BUFFER TREES
# The resets and scan_en reach thousands of pins and are not clocks, so fanout repair would
# give them chains of small buffers. Each gets a tree built here instead: the loads are
# clustered by the fanout limit within the leaf diameter, each cluster gets a buffer at its
# centre, and the buffers are clustered in turn with the diameter tripled at each level.
# The root buffer sits at the source. CELLS gives the buffer of each level from the loads.
# With a REACH, no load of any net of the tree lies further than that from its driver.
# Returns the tree's nets.
proc build_buffer_tree {root prefix cells leaf_diameter source {reach 0}} {
    set block [ord::get_db_block]
    set points {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set group [[$iterm getInst] getGroup]
        lappend points [list {*}[pin_location $iterm] $iterm $group]
    }
    set loads [llength $points]
    set obstacles [sram_obstacles]
    set objects [list [$root getName]]
    set tree_nets {}
    set count 0
    set level 0
    set diameter [ord::microns_to_dbu $leaf_diameter]
    while {$level == 0 || [llength $points] > $::tree_fanout} {
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]

        # A through-bus window's loads get leaf buffers of their own, in its group.
        set sets [dict create]
        foreach point $points {
            dict lappend sets [lindex $point 3] $point
        }
        set next {}
        dict for {group members} $sets {
            foreach cluster [reachable_clusters $members $diameter $obstacles $reach] {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_buffer_$count]
                set net [odb::dbNet_create $block ${prefix}_tree_$count]
                [$buffer findITerm X] connect $net
                foreach point $cluster {
                    [lindex $point 2] disconnect
                    [lindex $point 2] connect $net
                }
                set center [outside_obstacles [centroid $cluster] $obstacles]
                place_at $buffer $center
                if {$group ne "NULL"} {
                    $group addInst $buffer
                }
                lappend next [list {*}$center [$buffer findITerm A] NULL]
                lappend objects [$buffer getName] [$net getName]
                lappend tree_nets [$net getName]
                incr count
            }
        }
        puts [format "buffer tree: %s level %d, %d %s for %d loads" [$root getName] $level \
            [llength $next] $cell [llength $points]]
        set points $next
        set diameter [expr {3 * $diameter}]
        incr level
    }

    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_buffer_$count]
    set net [odb::dbNet_create $block ${prefix}_tree_$count]
    [$buffer findITerm X] connect $net
    foreach point $points {
        [lindex $point 2] connect $net
    }
    [$buffer findITerm A] connect $root
    place_at $buffer $source
    lappend objects [$buffer getName] [$net getName]
    lappend tree_nets [$net getName]
    incr count

    # Repeaters
    if {$reach > 0} {
        foreach name $tree_nets {
            foreach net [add_repeaters [$block findNet $name] $reach $prefix count] {
                lappend tree_nets $net
                lappend objects [[[$block findNet $net] getFirstDriverInst] getName] $net
            }
        }
    }

    # Repairs rebuild cells that they did not place, unless the cells and nets are under
    # dont_touch.
    set_dont_touch $objects
    puts "buffer tree: [$root getName] reaches $loads loads through [expr {$level + 1}] levels of $count buffers"
    return $tree_nets
}

# Clusters of POINTS by the fanout limit within DIAMETER. With a REACH, a point whose route
# around the SRAMs from its cluster's centre is longer than the diameter goes to a later
# cluster, so that no cluster spans an SRAM row.
proc reachable_clusters {points diameter obstacles reach} {
    if {$reach <= 0} {
        return [cluster_points $points $::tree_fanout $diameter]
    }
    set clusters {}
    while {[llength $points]} {
        set left {}
        foreach cluster [cluster_points $points $::tree_fanout $diameter] {
            set center [outside_obstacles [centroid $cluster] $obstacles]
            set kept {}
            set rejected {}
            foreach point $cluster {
                if {[path_length [route_path $center [lrange $point 0 1] $obstacles]] <= $diameter} {
                    lappend kept $point
                } else {
                    lappend rejected $point
                }
            }
            if {![llength $kept]} {
                set kept [lrange $rejected 0 0]
                set rejected [lrange $rejected 1 end]
            }
            lappend left {*}$rejected
            lappend clusters $kept
        }
        set points $left
    }
    return $clusters
}

# Each load of NET further than REACH from the driver, measured along the route around the
# SRAMs, is moved behind a chain of repeaters, copies of the driver spread evenly along that
# route. Returns the new nets.
proc add_repeaters {net reach prefix count_name} {
    upvar $count_name count
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach]
    set obstacles [sram_obstacles]
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    set start [pin_location $driver]
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set path [route_path $start [pin_location $iterm] $obstacles]
        set distance [path_length $path]
        set steps [expr {int(ceil(double($distance) / $reach))}]
        if {$steps < 2} continue

        $iterm disconnect
        set input $net
        for {set step 1} {$step < $steps} {incr step} {
            set repeater [odb::dbInst_create $block $master ${prefix}_buffer_$count]
            set output [odb::dbNet_create $block ${prefix}_tree_$count]
            [$repeater findITerm A] connect $input
            [$repeater findITerm X] connect $output
            place_at $repeater [point_along $path [expr {$distance * $step / $steps}]]
            lappend nets [$output getName]
            set input $output
            incr count
        }
        $iterm connect $input
    }
    return $nets
}

# RESETS
# Each synchronizer's second stage drives the test-mode bypass mux, whose output is the
# domain's reset.
set block [ord::get_db_block]
set reset_roots {}
foreach flop [$block getInsts] {
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || ![synchronizer_first_stage $flop]} continue
    set second [flop_loads [[$flop findITerm Q] getNet]]
    if {[llength $second] != 1} {
        error "buffer tree: [$flop getName] feeds [llength $second] flops, expected one second stage"
    }
    foreach iterm [[[[lindex $second 0] findITerm Q] getNet] getITerms] {
        if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            lappend reset_roots [$iterm getInst]
        }
    }
}
if {[llength $reset_roots] != 2} {
    error "buffer tree: found [llength $reset_roots] bypass muxes, expected two"
}
# A switching neighbour can pull a long reset net far enough to reset registers. Repeaters
# bound the reach of every net of both trees, leaves included, and every net gets double
# spacing. The drivers stay FIRM at their cluster centres through the timed placement, which
# otherwise drew them hundreds of microns towards the root.
create_ndr -name reset_trunk -spacing *2
set index 0
foreach mux $reset_roots {
    set output [$mux findITerm X]
    foreach net [build_buffer_tree [$output getNet] reset$index $reset_tree_cells $reset_leaf_diameter \
            [pin_location $output] $reset_trunk_reach] {
        assign_ndr -ndr reset_trunk -net $net
        [[$block findNet $net] getFirstDriverInst] setPlacementStatus FIRM
    }
    incr index
}

# SCAN ENABLE
set port [$block findBTerm scan_en]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
build_buffer_tree [$port getNet] scan_enable $scan_enable_tree_cells $scan_enable_leaf_diameter \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
