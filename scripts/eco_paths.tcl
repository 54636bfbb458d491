# INPUTS
set def_file $::env(ECO_DEF)
set spef_file $::env(ECO_SPEF)
set corner $::env(ECO_CORNER)
set sdc_file $::env(ECO_SDC)
set changes_file $::env(ECO_CHANGES)
set reach_ns $::env(ECO_REACH_NS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $cell_corners $corner]} {
    error "eco paths: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach file [concat $lefs $libs [list $def_file $spef_file $changes_file $sdc_file]] {
    if {![file readable $file]} { error "eco paths: missing input $file" }
}

# LAYOUT AND ONE CORNER
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CHANGE REPORT
# Spare cells in use with their output nets, and every touched net with its routed length.
set used {}
set lengths {}
set section ""
set handle [open $changes_file]
foreach line [split [read $handle] "\n"] {
    if {[string match "spare cells used:*" $line]} { set section spares; continue }
    if {[string match "nets touched:*" $line]} { set section nets; continue }
    if {![string match "  *" $line]} { set section ""; continue }
    if {$section eq "spares"} {
        if {![regexp {^\s+(spare_\S+)\s+(sg13g2_\S+)\s+(\S+)$} $line -> inst master net]} {
            error "eco paths: unread spare line '$line'"
        }
        lappend used $inst
    } elseif {$section eq "nets"} {
        if {![regexp {^\s+(\S+)\s+([0-9.]+)$} $line -> net length]} {
            error "eco paths: unread net line '$line'"
        }
        dict set lengths $net $length
    }
}
close $handle
if {![llength $used] || ![dict size $lengths]} {
    error "eco paths: no spare cell or no touched net in $changes_file"
}

# NETS OF THE CHANGE
# For each touched net that has a driver: its length, the worst slew and the setup and
# hold slack over its pins, and the stage delay from the driver's input (its clock for a
# flop) to the latest load. Tie nets carry no timing and are listed as such.
proc number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}

proc stage_delay {driver loads} {
    set cell [get_cells -of_objects $driver]
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    set inputs [expr {[llength $clock] ? $clock : [get_pins -of_objects $cell -filter "direction == input"]}]
    set start ""
    foreach pin $inputs {
        set arrival [number [get_property $pin arrival_max]]
        if {$arrival ne "" && ($start eq "" || $arrival > $start)} { set start $arrival }
    }
    set end ""
    foreach pin $loads {
        set arrival [number [get_property $pin arrival_max]]
        if {$arrival ne "" && ($end eq "" || $arrival > $end)} { set end $arrival }
    }
    expr {$start eq "" || $end eq "" ? "" : $end - $start}
}

puts [format "eco paths: corner %s, %s, %d spare cells, %d nets touched" $corner [file tail $sdc_file] \
    [llength $used] [dict size $lengths]]
puts [format "%-36s %-18s %7s %5s %7s %7s %7s %7s" net driver length loads slew stage setup hold]
puts [format "%-36s %-18s %7s %5s %7s %7s %7s %7s" "" "" "(um)" "" "(ns)" "(ns)" "(ns)" "(ns)"]
set longest ""
set worst_setup ""
set worst_hold ""
set untimed 0
foreach name [lsort [dict keys $lengths]] {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {![llength $net]} { set net [get_nets -quiet $name] }
    if {![llength $net]} { error "eco paths: touched net $name is not in the layout" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set length [dict get $lengths $name]
    if {![llength $driver] || ![llength $loads]} {
        puts [format "%-36s %-18s %7.1f %5d  no driver or no load" $name - $length [llength $loads]]
        continue
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set slew ""
    set setup ""
    set hold ""
    foreach pin [concat $driver $loads] {
        set value [number [get_property $pin slew_max]]
        if {$value ne "" && ($slew eq "" || $value > $slew)} { set slew $value }
        set value [number [get_property $pin slack_max]]
        if {$value ne "" && ($setup eq "" || $value < $setup)} { set setup $value }
        set value [number [get_property $pin slack_min]]
        if {$value ne "" && ($hold eq "" || $value < $hold)} { set hold $value }
    }
    set stage [stage_delay $driver $loads]
    if {$setup eq "" && $hold eq ""} {
        puts [format "%-36s %-18s %7.1f %5d  untimed (a tie)" $name $master $length [llength $loads]]
        incr untimed
        continue
    }
    set show [lmap value [list $slew $stage $setup $hold] { expr {$value eq "" ? "-" : [format %.3f $value]} }]
    puts [format "%-36s %-18s %7.1f %5d %7s %7s %7s %7s" $name $master $length [llength $loads] {*}$show]
    if {$longest eq "" || $length > [lindex $longest 1]} { set longest [list $name $length $stage $master $setup] }
    if {$setup ne "" && ($worst_setup eq "" || $setup < [lindex $worst_setup 1])} { set worst_setup [list $name $setup] }
    if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 1])} { set worst_hold [list $name $hold] }
}
if {$worst_setup eq "" || $worst_hold eq ""} { error "eco paths: no touched net is timed" }
puts [format "eco paths: worst setup %.3f ns on %s, worst hold %.3f ns on %s, %d tie nets untimed" \
    [lindex $worst_setup 1] [lindex $worst_setup 0] [lindex $worst_hold 1] [lindex $worst_hold 0] $untimed]

# WORST PATHS THROUGH THE CHANGE
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -path_delay max -through $outputs -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -through $outputs -format full_clock_expanded -fields {fanout cap slew} -digits 3

# REACH
# The longest timed net of the change against the stage delay that the floorplan gives a
# spare X1 gate, 5% of the 6.25 ns period. A longer stage is reported with its slack.
lassign $longest name length stage master setup
if {$stage eq ""} { error "eco paths: the longest net $name has no stage delay" }
set verdict [expr {$stage <= $reach_ns ? "within" : "beyond"}]
puts [format "eco reach: longest net %s, %.1f um from %s, stage %.3f ns at %s, %s the spare reach of %.4f ns (setup slack %.3f ns)" \
    $name $length $master $stage $corner $verdict $reach_ns $setup]
