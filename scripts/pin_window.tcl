set def_file $::env(CHECK_DEF)
set corner $::env(WINDOW_CORNER)
set sdc_file $::env(WINDOW_SDC)
set spef_file $::env(WINDOW_SPEF)
set late_bound $::env(WINDOW_LATE)
set early_bound $::env(WINDOW_EARLY)
set tolerance 0.001
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

set failures 0
proc fail {message} {
    puts "FAIL pin_window: $message"
    incr ::failures
}

# INPUTS
if {![dict exists $cell_corners $corner]} {
    error "pin_window: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
foreach bound {late_bound early_bound} {
    if {![string is double -strict [set $bound]] || [set $bound] < 0} {
        error "pin_window: $bound '[set $bound]' is not a delay of zero or more"
    }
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
    error "pin_window: missing input [join $missing {, }]"
}

# LAYOUT AND ONE CORNER
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated -1
set loaded 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
    }
}
if {$unannotated < 0 || $loaded > 0} {
    error "pin_window: SPEF leaves $loaded loaded drivers without parasitics (report count $unannotated)"
}
puts "parasitics $corner [file tail $spef_file] unannotated $unannotated loaded 0"

# CROSSINGS
proc crossing_slack {from to delay} {
    set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    if {![llength $path]} {
        return ""
    }
    get_property [lindex $path 0] slack
}

set checks {clk cfg_clk setup max clk cfg_clk hold min cfg_clk clk setup max cfg_clk clk hold min}
set base {}
foreach {from to check delay} $checks {
    set slack [crossing_slack $from $to $delay]
    if {![string is double -strict $slack]} {
        error "pin_window: no $from to $to $check slack at $corner ('$slack')"
    }
    dict set base $from,$to,$check $slack
}

# CFG_CLK SHIFTED AT ITS PORT
# A source latency moves every cfg_clk edge by the same amount. Each slack must move by
# exactly that amount, or the shift did not reach the timer and the check would prove
# nothing. Late eats into clk to cfg_clk hold and cfg_clk to clk setup, early into the
# other two.
foreach {side shift} [list late $late_bound early [expr {-$early_bound}]] {
    set_clock_latency -source $shift [get_clocks cfg_clk]
    foreach {from to check delay} $checks {
        set slack [crossing_slack $from $to $delay]
        if {![string is double -strict $slack]} {
            fail "no $from to $to $check slack at $corner with cfg_clk $side by [expr {abs($shift)}]"
            continue
        }
        set base_slack [dict get $base $from,$to,$check]
        puts [format "crossing %s %s %.3f %s %s %s %.3f base %.3f" $corner $side [expr {abs($shift)}] \
            $from $to $check $slack $base_slack]
        set sign [expr {"$from,$check" in {clk,hold cfg_clk,setup} ? -1 : 1}]
        set moved [expr {$slack - $base_slack}]
        if {abs($moved - $sign * $shift) > $tolerance} {
            fail [format "%s to %s %s slack moved by %.3f, not %.3f, with cfg_clk %s by %.3f at %s" \
                $from $to $check $moved [expr {$sign * $shift}] $side [expr {abs($shift)}] $corner]
        }
        if {$slack < -$tolerance} {
            fail [format "%s to %s %s slack %.3f at %s with cfg_clk %s by %.3f" \
                $from $to $check $slack $corner $side [expr {abs($shift)}]]
        }
    }
}
set_clock_latency -source 0 [get_clocks cfg_clk]

if {$failures} {
    error "pin_window: $failures failures at corner $corner"
}
puts [format "pin_window %s cfg_clk_late %.3f cfg_clk_early %.3f passed" $corner $late_bound $early_bound]
