# INPUTS
set def_file $::env(SRAM_DEF)
set spef_file $::env(SRAM_SPEF)
set corner $::env(SRAM_CORNER)
set sdc_file [expr {[info exists ::env(SRAM_SDC)] ? $::env(SRAM_SDC) : "constraints/func_160.sdc"}]
set clock_at [expr {[info exists ::env(SRAM_CLOCK_AT)] ? $::env(SRAM_CLOCK_AT) : ""}]
set clock clk
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set pin_groups {
    address  in  A_ADDR*
    data     in  A_DIN*
    mask     in  A_BM*
    select   in  A_MEN
    write    in  A_WEN
    read     in  A_REN
    read_out out A_CLK
}

# VIEWS OF THE CORNER
if {![dict exists $cell_corners $corner]} {
    error "sram paths: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
    if {![file readable $file]} { error "sram paths: missing input $file" }
}

# LAYOUT AND ONE CORNER
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_parasitic_annotation
puts "sram paths: corner $corner, [file tail $def_file], [file tail $spef_file], [file tail $sdc_file]"

# CLOCK PATH OF A SINK
proc clock_cells {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set cells [linsert $cells 0 [list [$inst getName] $master]]
        set input [expr {[string match sg13g2_*lgcp* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} break
    }
    return $cells
}

proc leaf_fanout {pin} {
    llength [lmap iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
}

proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# SINKS
set sram_clock_pins {}
set flop_pins {}
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
        lappend sram_clock_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
set sram_clock_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_clock_pins]

proc flop_figures {} {
    set times [lsort -real [lmap pin $::flop_pins { midway $pin }]]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    list [lindex $times 0] [lindex $times end] [expr {$sum / [llength $times]}]
}

proc depth_range {} {
    set depths [lsort -integer -unique [lmap pin $::flop_pins { llength [clock_cells $pin] }]]
    return "[lindex $depths 0]-[lindex $depths end]"
}

# TABLES
# SRAM_CLOCK_AT moves the SRAM clock pins to the flops' mean (mean) or to an arrival in ns,
# and the tables are repeated as what-if.
proc report_arrivals {label} {
    lassign [flop_figures] least greatest mean
    puts [format "flops %s %s count %d least %.3f greatest %.3f mean %.3f" $label $::clock \
        [llength $::flop_pins] $least $greatest $mean]
    puts [format "%-8s %-48s %-31s %6s %6s %6s %7s %5s %6s  %s" arrivals SRAM master early late midway \
        to_mean cells fanout "clock path from the port"]
    foreach pin $::sram_clock_pins {
        set cells [clock_cells $pin]
        puts [format "%-8s %-48s %-31s %6.3f %6.3f %6.3f %+7.3f %5d %6d  %s" $label \
            [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [midway $pin] \
            [expr {$mean - [midway $pin]}] [llength $cells] [leaf_fanout $pin] \
            [join [lmap cell $cells { lindex $cell 1 }] " > "]]
    }
    return $mean
}

# Launch clock pin
proc launch_clock_pin {start} {
    set inst [get_full_name [get_cells -of_objects $start]]
    foreach name {CLK A_CLK} {
        set pin [get_pins -quiet $inst/$name]
        if {$pin ne ""} { return $pin }
    }
    return ""
}

# Skew is the capture clock's latency less the launch clock's, as the path sees them
# (late launch and early capture for setup, the reverse for hold), before pessimism removal.
# What an SRAM clock moved by d would give: paths into the SRAM gain d of setup and lose d of
# hold, read paths the reverse.
proc report_paths {label mean} {
    puts [format "%-8s %-8s %-9s %-5s %7s %7s %7s %7s %8s  %s" paths SRAM group check slack launch capture skew \
        at_mean "start > end"]
    foreach pin $::sram_clock_pins {
        set inst [get_full_name [get_cells -of_objects $pin]]
        regexp {(wave_buffer|out_fifo)\.g\w*\[(\d)\]} $inst -> block index
        set short [expr {$block eq "wave_buffer" ? "wave$index" : "fifo$index"}]
        set move [expr {$mean - [midway $pin]}]
        foreach {group direction pattern} $::pin_groups {
            foreach check {setup hold} {
                set delay [expr {$check eq "setup" ? "max" : "min"}]
                if {$direction eq "in"} {
                    set pins [get_pins -quiet $inst/$pattern]
                    if {$pins eq ""} continue
                    set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
                    set gain [expr {$check eq "setup" ? $move : -$move}]
                } else {
                    set ends [find_timing_paths -from [get_pins $inst/A_CLK] -path_delay $delay -group_path_count 1]
                    set gain [expr {$check eq "setup" ? -$move : $move}]
                }
                if {![llength $ends]} {
                    puts [format "%-8s %-8s %-9s %-5s %7s" $label $short $group $check none]
                    continue
                }
                # A path end lives only until the next timing query, so it is read out first.
                set end [lindex $ends 0]
                set slack [sta::time_sta_ui [$end slack]]
                set capture [sta::time_sta_ui [$end target_clk_delay]]
                set start [get_property $end startpoint]
                set finish [get_property $end endpoint]
                set launch_pin [launch_clock_pin $start]
                set launch [get_property $launch_pin [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
                puts [format "%-8s %-8s %-9s %-5s %+7.3f %7.3f %7.3f %+7.3f %+8.3f  %s > %s" $label $short $group \
                    $check $slack $launch $capture [expr {$capture - $launch}] [expr {$slack + $gain}] \
                    [get_full_name $start] [get_full_name $finish]]
            }
        }
    }
    puts [format "worst %s setup %+.3f hold %+.3f" $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Hold misses at SRAM inputs
proc report_hold_misses {label} {
    set count 0
    set total 0.0
    foreach pin $::sram_clock_pins {
        set inst [get_full_name [get_cells -of_objects $pin]]
        foreach input [get_pins $inst/A_*] {
            if {[get_property $input direction] ne "input"} continue
            set slack [get_property $input slack_min]
            if {[string is double -strict $slack] && $slack < 0} {
                incr count
                set total [expr {$total + $slack}]
            }
        }
    }
    puts [format "hold_misses %s pins %d total %.3f" $label $count $total]
}

set mean [report_arrivals layout]
puts "depth layout flops [depth_range] cells from the port"
report_paths layout $mean
report_hold_misses layout

# WHAT-IF
# Each SRAM has a leaf buffer of its own. Its delay is stretched by an instance derate, so that
# the early and late arrivals both move by the shift, derated by 5% as in the constraints,
# like a buffer chain of that delay would.
if {$clock_at ne ""} {
    set target [expr {$clock_at eq "mean" ? $mean : $clock_at}]
    foreach pin $sram_clock_pins {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set leaf [get_cells -of_objects $driver]
        if {[leaf_fanout $pin] != 1} {
            error "sram paths: [get_full_name $leaf] drives more than [get_full_name $pin]"
        }
        set input [get_pins [get_full_name $leaf]/A]
        set move [expr {$target - [midway $pin]}]
        set late [expr {([get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]) / 1.05}]
        set early [expr {([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise]) / 0.95}]
        set_timing_derate -late -cell_delay [expr {1.05 * ($late + $move) / $late}] $leaf
        set_timing_derate -early -cell_delay [expr {0.95 * ($early + $move) / $early}] $leaf
    }
    report_arrivals what-if
    report_paths what-if $mean
    report_hold_misses what-if
}
