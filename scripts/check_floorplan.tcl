source flow/settings.tcl
source flow/queries.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# TARGETS
set target_utilization 53.0
set utilization_tolerance 3.0     ;# percentage points either way
set expected_chains 8
set top_signal_layer Metal5
set aspect_tolerance 0.003

# A check that fails, or cannot run, counts as a failure and the script ends with exit 1.
set failures 0
proc verdict {name problems {detail ""}} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name: [llength $problems] problems, first: [lrange $problems 0 4]"
    } else {
        puts "PASS $name $detail"
    }
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc inside {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}

# OUTLINE
# The chip places the die as a 1.6:1 rectangle, within 0.3%.
set problems {}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_aspect [expr {$die_height > 0 ? $die_width / $die_height : 0.0}]
if {abs($die_aspect / $aspect_ratio - 1.0) > $aspect_tolerance} {
    lappend problems [format "die %.2f x %.2f um is %.3f:1" $die_width $die_height $die_aspect]
}
verdict outline $problems [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height $die_aspect]

# UTILIZATION
set problems {}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    lappend problems [format "utilization %.1f%% against %.1f%%" $utilization $target_utilization]
}
verdict utilization $problems [format "%.1f%%" $utilization]

# MACROS
# Six SRAMs, each R0 or MX, fixed inside the core: the waveform buffer in the south-west
# with its lower row mirrored, the FIFO pair at the north-east with its lower one mirrored.
set problems {}
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set counts {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    dict incr counts $master
    if {$orientation ni {R0 MX}} { lappend problems "$name is $orientation" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match *256x48* $master]} {
        if {$center_x > $die_middle_x || $center_y > $die_middle_y} { lappend problems "$name is not south-west" }
    } elseif {$center_x < $die_middle_x || $center_y < $die_middle_y} {
        lappend problems "$name is not north-east"
    }
    # The pins lie on the macro's south edge in R0, so a macro faces up when mirrored.
    set faces [expr {$orientation eq "MX" ? "north" : "south"}]
    foreach other $macros {
        if {$other eq $inst || [$other getMaster] ne [$inst getMaster]} continue
        set other_box [$other getBBox]
        if {abs([$other_box xMin] - [$box xMin]) > 1000} continue
        set above [expr {[$other_box yMin] > [$box yMin]}]
        if {($above && $faces ne "north") || (!$above && $faces ne "south")} {
            lappend problems "$name does not face [$other getName]"
        }
    }
}
foreach {master count} {RM_IHPSG13_1P_256x48_c2_bm_bist 4 RM_IHPSG13_1P_256x64_c2_bm_bist 2} {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        lappend problems "expected $count of $master"
    }
}
verdict macros $problems "[llength $macros] placed"

# HALOS
set problems {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[overlaps $box [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
                [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]} {
            lappend problems "[$inst getName] within $macro_halo um of [$macro getName]"
        }
    }
}
verdict halos $problems "no cell within $macro_halo um of a macro"

# THROUGH-BUS CORRIDOR
# Only the three register stages stand in the corridor, each in its own window, with the
# ties, buffers and clock cells on their nets.
set problems {}
set corridor_top [expr {[$core yMin] + [ord::microns_to_dbu [expr {$corridor_rows * $row_height}]]}]
set window [ord::microns_to_dbu $corridor_window]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set windows [list [list [$core xMin] [expr {[$core xMin] + $window}]] \
    [list [expr {$core_middle - $window / 2}] [expr {$core_middle + $window / 2}]] \
    [list [expr {[$core xMax] - $window}] [$core xMax]]]
set bus_flops {}
set bus_nets {}
if {[catch {
    foreach stage [through_bus_stages] span $windows {
        lassign $span left right
        foreach flop $stage {
            lappend bus_flops $flop
            set box [$flop getBBox]
            if {[$box xMin] < $left || [$box xMax] > $right || [$box yMax] > $corridor_top} {
                lappend problems "[$flop getName] outside its window"
            }
            foreach iterm [$flop getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set bus_nets [$iterm getNet] 1 }
            }
        }
    }
} message]} {
    lappend problems $message
}
foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMin] >= $corridor_top || $inst in $bus_flops} continue
    set serves 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $bus_nets [$iterm getNet]]} { set serves 1 }
    }
    set in_window 0
    foreach span $windows {
        lassign $span left right
        if {[$box xMin] >= $left && [$box xMax] <= $right} { set in_window 1 }
    }
    if {!$serves || !$in_window} {
        lappend problems "[$inst getName] in the corridor"
    }
}
verdict corridor $problems "[llength $bus_flops] through-bus flops"

# PINS
set problems {}
set sides {
    left {ir_in_data* adc_*}
    right {ir_out_data*}
    top {m_axis_* s_axil_* clk cfg_clk rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*}
}
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            incr placed_pins
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend problems "$name on $layer" }
            set at [dict create \
                left [expr {[$box xMin] <= [$die xMin]}] \
                right [expr {[$box xMax] >= [$die xMax]}] \
                top [expr {[$box yMax] >= [$die yMax]}] \
                bottom [expr {[$box yMin] <= [$die yMin]}]]
            if {$side eq "" || ![dict get $at $side]} { lappend problems "$name not on the $side edge" }
        }
    }
}
verdict pins $problems "$placed_pins pin shapes"

# SCAN CHAINS
# Each chain is followed from scan_in to scan_out through SCD pins. Between flops the
# path may pass buffers, delay cells and inverters that the layout added, and may leave a
# flop at Q_N, as long as the inversions cancel. Every scan flop lies on exactly one chain,
# each chain keeps one clock and none ends on a reset synchronizer's first stage.
proc scan_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend found {*}[scan_loads $output $inverted] }
        } elseif {[is_repeater $inst]} {
            set flips [string match sg13g2_inv* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ $flips}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    return $found
}
proc flop_scan_loads {flop} {
    set found {}
    foreach {pin inverted} {Q 0 Q_N 1} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend found {*}[scan_loads [$iterm getNet] $inverted]
        }
    }
    return $found
}

set problems {}
set scan_flops {}
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set lengths {}
set inversions 0
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing"
        continue
    }
    set loads [scan_loads [$start getNet] 0]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        if {[llength $loads] != 1} {
            lappend problems "chain $chain has [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind item inverted
        if {$inverted} { incr inversions }
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at $item" }
            break
        }
        set name [$item getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend problems "chain $chain meets $name twice or off the list"
            break
        }
        dict set scan_flops $name 1
        dict set clocks [clock_port [[$item findITerm CLK] getNet]] 1
        incr length
        set last $item
        set loads [flop_scan_loads $item]
    }
    if {[dict size $clocks] != 1} { lappend problems "chain $chain has clocks [dict keys $clocks]" }
    if {$last ne "" && [synchronizer_first_stage $last]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
dict for {name seen} $scan_flops {
    if {!$seen} { lappend problems "$name is on no chain" }
}
if {![dict size $scan_flops]} { lappend problems "no scan flops" }
verdict scan $problems "chains of $lengths flops, $inversions inverting links"

# LAYERS
# Signals stop at Metal5 and the supply pins are on TopMetal1, with nothing on TopMetal2.
set problems {}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} {
    lappend problems "the flow routes signals on $signal_layers"
}
foreach net [$block getNets] {
    set type [$net getSigType]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "TopMetal2"} { lappend problems "[$net getName] on TopMetal2" }
            if {$type ni {POWER GROUND} && $layer in {TopMetal1 TopMetal2}} { lappend problems "[$net getName] on $layer" }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "no net $name"
        continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr pins }
            }
        }
    }
    if {!$pins} { lappend problems "$name has no TopMetal1 pin" }
}
verdict layers $problems "signals up to $top_signal_layer"

# POWER SOURCES
# The feed points of the sign-off drop check must lie on this layout's TopMetal1 straps.
set problems {}
set sources_file signoff/kampala_fwc.power.toml
set sources {}
if {[catch {
    set channel [open $sources_file]
    set net ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^sources\.(\w+)} $line -> net]} continue
        if {[regexp {\["TopMetal1", ([-\d.]+), ([-\d.]+)\]} $line -> x y]} { lappend sources $net $x $y }
    }
    close $channel
} message]} {
    lappend problems $message
}
set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} { dict lappend straps $name $wire }
        }
    }
}
foreach name {VDD VSS} {
    if {![dict exists $straps $name]} { lappend problems "$name has no TopMetal1 strap" }
}
set fed {}
foreach {name x y} $sources {
    set on 0
    if {[dict exists $straps $name]} {
        foreach wire [dict get $straps $name] {
            if {[inside $wire [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]} {
                set on 1
                dict set fed $wire 1
            }
        }
    }
    if {!$on} { lappend problems "$name source at $x $y is on no strap" }
}
dict for {name wires} $straps {
    foreach wire $wires {
        if {[$wire getDY] > [$wire getDX] && ![dict exists $fed $wire]} {
            lappend problems "$name strap at [um [$wire xMin]] has no source"
        }
    }
}
verdict sources $problems "[expr {[llength $sources] / 3}] feed points"

# SUPPLY PINS
set problems {}
foreach inst [concat $macros $cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies $problems "every supply pin on its net"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
