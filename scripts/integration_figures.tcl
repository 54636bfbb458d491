set def_file $::env(CHECK_DEF)
set corner $::env(FIGURES_CORNER)
set mode $::env(FIGURES_MODE)
set sdc_file $::env(FIGURES_SDC)
set spef_file $::env(FIGURES_SPEF)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set clocks {clk cfg_clk}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# INPUTS
if {![dict exists $cell_corners $corner]} {
    error "figures: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
set missing {}
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    error "figures: missing input [join $missing {, }]"
}

# LAYOUT AND ONE CORNER
# Only this corner's libraries are loaded, so every latency below is this corner's own.
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file

# The constraints resolve the port budgets against the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# A driver may lack parasitics only where its net has no load (an open Q_N, an unread port).
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated -1
set partial -1
set loaded 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        if {$driver eq ""} {
            fail "SPEF: unannotated driver $name is not in the layout"
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads]} { incr loaded }
    } elseif {[string trim $line] ne ""} {
        fail "SPEF: unread line '$line'"
    }
}
if {$unannotated < 0 || $partial < 0} {
    fail "SPEF: the annotation report gave no counts"
} elseif {$partial > 0 || $loaded > 0} {
    fail "SPEF: $partial drivers annotated in part and $loaded loaded drivers without parasitics"
}
puts "parasitics $mode $corner unannotated $unannotated loaded $loaded partial $partial"

# CLOCK LATENCY
# The latency of a sink is midway between its early and late arrival, which takes the OCV
# derates out again. It counts from the clock port and includes the SDC's driving cell.
proc group_line {mode corner clock group sinks} {
    if {![llength $sinks]} return
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] least_pin least
    lassign [lindex $sorted end] greatest_pin greatest
    set sum 0.0
    foreach sink $sinks { set sum [expr {$sum + [lindex $sink 1]}] }
    puts [format "latency %s %s %s %s count %d least %.3f greatest %.3f skew %.3f mean %.3f" \
        $mode $corner $clock $group [llength $sinks] $least $greatest [expr {$greatest - $least}] \
        [expr {$sum / [llength $sinks]}]]
    puts "sinks $mode $corner $clock $group least $least_pin greatest $greatest_pin"
}

foreach clock $clocks {
    set falling [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {[llength $falling]} {
        fail "$clock: [llength $falling] falling-edge sinks, which this script does not measure"
    }
    set rising [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {![llength $rising]} {
        fail "$clock: no register or SRAM clock pin in mode $mode"
        continue
    }
    set flops {}
    set srams {}
    foreach pin $rising {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} {
            fail "$clock: no clock arrival at $name (early '$early', late '$late')"
            continue
        }
        set latency [expr {($early + $late) / 2.0}]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            lappend srams [list $name $latency]
        } else {
            lappend flops [list $name $latency]
        }
    }
    group_line $mode $corner $clock all [concat $flops $srams]
    group_line $mode $corner $clock flops $flops
    group_line $mode $corner $clock srams $srams
}

# CROSSINGS
# A path between the clocks takes the difference of their pin arrivals in full. cfg_clk
# late at its pin eats into the clk to cfg_clk hold and the cfg_clk to clk setup slack,
# cfg_clk early into the other two.
proc crossing_slack {from to delay} {
    set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    if {![llength $path]} { return "" }
    set slack [get_property [lindex $path 0] slack]
    if {![string is double -strict $slack]} {
        fail "crossing $from to $to: slack '$slack' is not a number"
        return ""
    }
    return $slack
}

set window {}
foreach {from to} {clk cfg_clk cfg_clk clk} {
    foreach {check delay} {setup max hold min} {
        set slack [crossing_slack $from $to $delay]
        if {$slack eq ""} {
            puts "crossing $mode $corner $from $to $check none"
            continue
        }
        puts [format "crossing %s %s %s %s %s %.3f" $mode $corner $from $to $check $slack]
        dict set window $from,$to,$check $slack
    }
}
if {[dict size $window] == 4} {
    set late [expr {min([dict get $window clk,cfg_clk,hold], [dict get $window cfg_clk,clk,setup])}]
    set early [expr {min([dict get $window cfg_clk,clk,hold], [dict get $window clk,cfg_clk,setup])}]
    puts [format "pin_skew %s %s cfg_clk_late %.3f cfg_clk_early %.3f" $mode $corner $late $early]
} elseif {$mode eq "func"} {
    fail "crossings: only [dict size $window] of 4 crossing checks have a path in mode func"
}

# LEAKAGE
# The report's total row holds internal, switching, leakage and total power in watts.
with_output_to_variable text { report_power -digits 6 }
set groups {}
set leakage ""
foreach line [split $text \n] {
    set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" \
            $line -> group internal switching group_leakage total]} {
        dict set groups $group $group_leakage
    } elseif {[regexp "^Total\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" \
            $line -> internal switching leakage total]} {
    } elseif {[regexp {^\s*$|^Group\s|^\s+Power\s|^-+$|^\s+[0-9.]+%\s+[0-9.]+%} $line]} {
    } else {
        fail "leakage: unread line '$line'"
    }
}
if {$leakage eq "" || [dict size $groups] != 5} {
    fail "leakage: the power report has no total or lacks a group"
} else {
    puts [format "leakage %s %s total_uw %.2f macro_uw %.2f" $mode $corner \
        [expr {$leakage * 1e6}] [expr {[dict get $groups Macro] * 1e6}]]
}

if {$failures} {
    error "figures: $failures failures in mode $mode at corner $corner"
}
puts "figures: mode $mode at corner $corner done"
