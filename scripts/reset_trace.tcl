source flow/settings.tcl
source flow/queries.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
    read_db $::env(CHECK_DEF)
} else {
    read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
proc um {dbu} { format %.1f [ord::dbu_to_microns $dbu] }

# One line a reset-tree net: driver, loads, the farthest load straight and around the
# SRAMs, the net's box and, once routed, its wire.
set obstacles [sram_obstacles]
set nets 0
puts [format "%-16s %-18s %-13s %-7s %5s %9s %9s %9s %9s" net driver cell status loads \
    straight_um around_um box_um wire_um]
foreach net [lsort -dictionary -index 0 [lmap net [$block getNets] {list [$net getName] $net}]] {
    lassign $net name net
    if {![string match reset*_tree_* $name]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "reset trace: $name has no driver"
    }
    lassign [pin_location $driver] driver_x driver_y
    set x_min $driver_x
    set x_max $driver_x
    set y_min $driver_y
    set y_max $driver_y
    set straight 0
    set around 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        lassign [pin_location $iterm] x y
        set straight [expr {max($straight, abs($x - $driver_x) + abs($y - $driver_y))}]
        set around [expr {max($around, [path_length [route_path [list $driver_x $driver_y] [list $x $y] $obstacles]])}]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "-" : [um [$wire getLength]]}]
    puts [format "%-16s %-18s %-13s %-7s %5d %9s %9s %9s %9s" $name [[$driver getInst] getName] \
        [[[$driver getInst] getMaster] getName] [[$driver getInst] getPlacementStatus] $loads \
        [um $straight] [um $around] [um [expr {$x_max - $x_min + $y_max - $y_min}]] $length]
    incr nets
}
if {$nets == 0} {
    error "reset trace: no reset-tree net in $::env(CHECK_DEF)"
}
puts "reset trace: $nets nets"

# Routed nets are extracted, and their parasitics go to a file for the coupling report.
if {[info exists ::env(TRACE_SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $::env(TRACE_SPEF)
}
