# SPARE CELLS
# Clusters of spare cells on a regular grid over the standard-cell area, for later
# metal-only changes. The mix, pitch and reach are derived in doc/floorplan.rst. A cluster
# is placed FIRM at the grid point nearest its ideal place where its rows are free of
# SRAMs, halos, blockages and the fenced windows, so placement and repair work around it.
set block [ord::get_db_block]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]

# CLUSTER CONTENTS
# The cells are laid out in the rows of the cluster in this order, each row filled up to
# about the same width.
set spare_cells {}
foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_cells $master
    }
}
set spare_width 0
foreach master $spare_cells {
    incr spare_width [[[ord::get_db] findMaster $master] getWidth]
}
set row_width [expr {int(ceil(double($spare_width) / $spare_cluster_rows / $site_dbu)) * $site_dbu + 4 * $site_dbu}]

# FREE AREA
# The rows after the macro cut, less blockages and fenced regions, are where a cluster may go.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [find_sram_instances] {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# A cluster fits at (x, y) if each of its rows lies inside one row segment and clear of
# every keep-out and every cluster placed before.
proc cluster_fits {x y} {
    for {set row 0} {$row < $::spare_cluster_rows} {incr row} {
        set row_y [expr {$y + $row * $::row_dbu}]
        if {![dict exists $::rows_by_y $row_y]} { return 0 }
        set inside 0
        foreach segment [dict get $::rows_by_y $row_y] {
            lassign $segment left right
            if {$x >= $left && $x + $::row_width <= $right} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    set box [list $x $y [expr {$x + $::row_width}] [expr {$y + $::spare_cluster_rows * $::row_dbu}]]
    foreach keepout [concat $::keepouts $::spare_boxes] {
        if {[overlaps $box $keepout]} { return 0 }
    }
    return 1
}

# GRID
# Grid points are the centres of square tiles of the pitch over the core. A point whose
# place is taken moves to the nearest free place, searched on the site and row grid; a
# point with no free place within half a pitch is dropped, and the reach figure below
# shows what that costs.
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tiers [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $tiers}]
set search [expr {$pitch / 2}]
set spare_boxes {}
set clusters {}
for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
        set ideal_x [expr {[$core xMin] + $column * $step_x + $step_x / 2 - $row_width / 2}]
        set ideal_y [expr {[$core yMin] + $tier * $step_y + $step_y / 2}]
        set ideal_x [expr {[$core xMin] + (($ideal_x - [$core xMin]) / $site_dbu) * $site_dbu}]
        set ideal_y [expr {[$core yMin] + (($ideal_y - [$core yMin]) / $row_dbu) * $row_dbu}]
        set best ""
        for {set dy 0} {$dy <= $search && $best eq ""} {incr dy $row_dbu} {
            foreach sign_y {1 -1} {
                for {set dx 0} {$dx <= $search} {incr dx [expr {8 * $site_dbu}]} {
                    foreach sign_x {1 -1} {
                        set x [expr {$ideal_x + $sign_x * $dx}]
                        set y [expr {$ideal_y + $sign_y * $dy}]
                        if {[cluster_fits $x $y]} {
                            set distance [expr {$dx + $dy}]
                            if {$best eq "" || $distance < [lindex $best 2]} {
                                set best [list $x $y $distance]
                            }
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            puts [format "spare cells: grid point %d,%d has no free place within %.0f um, dropped" \
                $column $tier [ord::dbu_to_microns $search]]
            continue
        }
        lassign $best x y
        lappend spare_boxes [list $x $y [expr {$x + $row_width}] [expr {$y + $spare_cluster_rows * $row_dbu}]]
        lappend clusters [list $x $y]
    }
}

# CLOCK AND RESET
# Spare flops run on clk and its synchronized reset, the net behind the bypass mux of the
# rst_n synchronizer.
set clk_net [[$block findBTerm clk] getNet]
set reset_net ""
foreach flop [$block getInsts] {
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || ![synchronizer_first_stage $flop]} continue
    if {[source_port [[$flop findITerm D] getNet]] ne "rst_n"} continue
    set second [flop_loads [[$flop findITerm Q] getNet]]
    foreach iterm [[[[lindex $second 0] findITerm Q] getNet] getITerms] {
        if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            set reset_net [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
if {$reset_net eq ""} {
    error "spare cells: no bypass mux behind the rst_n synchronizer"
}

# PLACEMENT
set spare_flops {}
set spare_gates {}
set spare_tied {}
set cluster_index 0
foreach cluster $clusters {
    lassign $cluster x0 y0
    set row 0
    set x $x0
    set counts [dict create]
    foreach master_name $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$x + [$master getWidth] > $x0 + $row_width} {
            incr row
            set x $x0
        }
        if {$row >= $spare_cluster_rows} {
            error "spare cells: the mix does not fit in $spare_cluster_rows rows"
        }
        set y [expr {$y0 + $row * $row_dbu}]
        dict incr counts $master_name
        set kind [string map {sg13g2_ {}} $master_name]
        set name [format "spare_%02d_%s_%d" $cluster_index $kind [dict get $counts $master_name]]
        set inst [odb::dbInst_create $block $master $name]
        foreach segment [dict get $rows_by_y $y] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { set orient [lindex $segment 2] }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
        if {[string match sg13g2_sdf* $master_name]} {
            lappend spare_flops $inst
        } else {
            lappend spare_gates $inst
        }
    }
    incr cluster_index
}

# INPUTS
# Every signal input is tied low through the shared ties. With clock and reset connected, a
# change needs only a spare flop's data pins, and scan stitching puts the spare flops on
# the chains like every other clk flop.
foreach inst [concat $spare_flops $spare_gates] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
            CLK     { $iterm connect $clk_net }
            RESET_B { $iterm connect $reset_net }
            SCD - SCE {}
            default { lappend spare_tied [list sg13g2_tielo [$inst getName] [[$iterm getMTerm] getName]] }
        }
    }
}
lappend tied_pins {*}$spare_tied

# Gates go under dont_touch once their ties are connected, so that they keep their inputs
# through every repair. Flops stay free of it because the tree builder stops on one, and
# FIRM keeps them in place.
set spare_gate_names [lmap inst $spare_gates { $inst getName }]

# REACH
# Every point of the free area must lie within the reach of a cluster. The area is
# sampled on a grid of a twentieth of the pitch.
set sample [expr {$pitch / 20}]
set worst 0
set worst_point {}
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
    for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
        set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
        set free 0
        if {[dict exists $rows_by_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]]} {
            foreach segment [dict get $rows_by_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]] {
                if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { set free 1 }
            }
        }
        foreach keepout $keepouts {
            if {[overlaps $point $keepout]} { set free 0 }
        }
        if {!$free} continue
        set nearest ""
        foreach box $spare_boxes {
            set center_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
            set center_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
}
set spare_area 0.0
foreach inst [concat $spare_flops $spare_gates] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spare cells: %d clusters of %d cells (%d flops), %.0f um2, %d inputs tied" \
    [llength $clusters] [llength $spare_cells] [llength $spare_flops] $spare_area [llength $spare_tied]]
puts [format "spare cells: farthest free point %.0f um from a cluster centre (at %s), reach %.0f um" \
    [ord::dbu_to_microns $worst] $worst_point $spare_reach]
if {[ord::dbu_to_microns $worst] > $spare_reach} {
    error "spare cells: a free point lies [format %.0f [ord::dbu_to_microns $worst]] um from every cluster"
}
