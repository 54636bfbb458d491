source flow/setup.tcl
load_design $::env(NETLIST)
set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }

# OUTLINE
# The outline is fixed in the settings. The sum below tells what would meet the target
# utilization now: each flop counts at the size of its scan twin, and the tied pins at one
# tie cell for each eight of them, as they stand after the swap and the shared ties.
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
proc output_loads {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}
}
set cell_area 0.0
set macro_area 0.0
set scan_area [master_area [[ord::get_db] findMaster sg13g2_sdfrbp_1]]
set scan_area_q [master_area [[ord::get_db] findMaster sg13g2_sdfrbpq_1]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getName] eq "sg13g2_dfrbp_1"} {
        set cell_area [expr {$cell_area + ([output_loads $inst Q_N] ? $scan_area : $scan_area_q)}]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        set pins [output_loads $inst [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
        set cell_area [expr {$cell_area + ceil($pins / double($tie_fanout)) * [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set fitting_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set fitting_sites [expr {round($core_area / ($fitting_rows * $row_height) / $site_width)}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, %d rows of %d sites fit the target" \
    $cell_area $macro_area $fitting_rows $fitting_sites]
puts [format "outline: %d rows of %d sites give %.1f%%" $core_rows $core_sites \
    [expr {100 * ($cell_area + $macro_area) / ($core_rows * $row_height * $core_sites * $site_width)}]]
initialize_floorplan -site CoreSite -rows $core_rows -sites $core_sites \
    -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]

# TRACKS
# Signal tracks follow the cells' grid, 0.48 um across and 0.42 um along the rows, on
# every layer, which the pins of the cells meet better than the layers' own pitches.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set corridor_top [expr {$core_bottom + $corridor_rows * $row_height}]
set middle [expr {($core_left + $core_right) / 2}]

# MACROS
# Waveform buffer: a 2x2 array in the south-west whose rows face each other across the
# channel. The lower row is mirrored so that its pins point north.
set wave_macros {}
set fifo_macros {}
foreach inst [find_sram_instances] {
    if {[string match *256x48* [[$inst getMaster] getName]]} {
        lappend wave_macros [$inst getName]
    } else {
        lappend fifo_macros [$inst getName]
    }
}
set wave_macros [lsort $wave_macros]
set fifo_macros [lsort $fifo_macros]
if {[llength $wave_macros] != 4 || [llength $fifo_macros] != 2} {
    error "expected four 256x48 and two 256x64 SRAMs, found [llength $wave_macros] and [llength $fifo_macros]"
}

set wave_master [[$block findInst [lindex $wave_macros 0]] getMaster]
set wave_width [ord::dbu_to_microns [$wave_master getWidth]]
set wave_height [ord::dbu_to_microns [$wave_master getHeight]]
set wave_lower [expr {$corridor_top + $macro_halo}]
set wave_upper [expr {$wave_lower + $wave_height + $wave_channel}]
set lower_columns [list $core_left [expr {$core_left + $wave_width + $wave_gap}]]
set upper_columns [list $core_left [expr {$core_left + $wave_width + $wave_passage}]]
foreach name $wave_macros column [concat $lower_columns $upper_columns] row {lower lower upper upper} {
    if {$row eq "lower"} {
        place_macro -macro_name $name -location [list $column $wave_lower] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $column $wave_upper] -orientation R0 -exact
    }
}

# Output FIFO: a facing pair against the north edge at the east end.
set fifo_master [[$block findInst [lindex $fifo_macros 0]] getMaster]
set fifo_width [ord::dbu_to_microns [$fifo_master getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]
set fifo_left [expr {$core_right - $fifo_width}]
set fifo_upper [expr {$core_top - $fifo_height}]
set fifo_lower [expr {$fifo_upper - $fifo_channel - $fifo_height}]
place_macro -macro_name [lindex $fifo_macros 0] -location [list $fifo_left $fifo_lower] -orientation MX -exact
place_macro -macro_name [lindex $fifo_macros 1] -location [list $fifo_left $fifo_upper] -orientation R0 -exact

foreach inst [find_sram_instances] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PASSAGE
# The gap in the upper row carries the channel's nets north. Its rows are removed rather
# than blocked, because the rails of a blocked row still draw via stacks from the
# TopMetal1 straps, and those close Metal2 and Metal4 tracks in the passage.
set passage_left [um [expr {$core_left + $wave_width}]]
set passage_right [um [expr {$core_left + $wave_width + $wave_passage}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $passage_left && [$box xMax] <= $passage_right} {
        odb::dbRow_destroy $row
    }
}

# SCAN FLOPS
source flow/scan_swap.tcl

# THROUGH-BUS CORRIDOR
# The corridor along the south edge is kept free for the through bus. Its three register
# stages sit in fenced windows at the west end, at mid-width and at the east end.
set windows [list \
    west [list $core_left [expr {$core_left + $corridor_window}]] \
    middle [list [expr {$middle - $corridor_window / 2}] [expr {$middle + $corridor_window / 2}]] \
    east [list [expr {$core_right - $corridor_window}] $core_right]]
foreach {window span} $windows stage [through_bus_stages] {
    lassign $span left right
    set region [odb::dbRegion_create $block through_$window]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [um $left] [um $core_bottom] [um $right] [um $corridor_top]
    set group [odb::dbGroup_create $region through_$window]
    foreach inst $stage {
        $group addInst $inst
    }
}
foreach {left right} [list [lindex $windows 1 1] [lindex $windows 3 0] [lindex $windows 3 1] [lindex $windows 5 0]] {
    odb::dbBlockage_create $block [um $left] [um $core_bottom] [um $right] [um $corridor_top]
}

# PINS
# The chip's floorplan holds release 1.2's abstract, so every signal pin goes back to the
# place, layer and size that it had there. place_pins would give each pin a slot that
# follows the netlist, and moved 458 of 489 pins once the RTL changed.
set pin_shapes [dict create]
set reference [open flow/release12_abstract.txt]
foreach line [split [read $reference] \n] {
    switch [lindex $line 0] {
        pin { set pin_name [lindex $line 1] }
        rect {
            if {$pin_name in {VDD VSS}} continue
            if {[dict exists $pin_shapes $pin_name]} { error "pins: $pin_name has more than one shape in the reference" }
            dict set pin_shapes $pin_name [lrange $line 1 end]
        }
    }
}
close $reference
set unplaced {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $pin_shapes $name]} {
        lappend unplaced $name
        continue
    }
    lassign [dict get $pin_shapes $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    dict unset pin_shapes $name
}
if {[llength $unplaced] || [dict size $pin_shapes]} {
    error "pins: no release 1.2 place for [list $unplaced], no port for [dict keys $pin_shapes]"
}

# POWER GRID
source flow/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage 1_floorplan
