set out_dir $::env(FLOW_OUT)
set views_dir $::env(VIEWS_OUT)
set final_db $::env(FINAL_DB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set top kampala_fwc

# The session's folder names its step: a corner (slow, typ, fast) writes that corner's
# parasitics and timing model, CORNER_GRADE the corner's model again at another grade
# for comparison, block writes the abstract and netlist, func_GRADE the grade's
# functional SDC, shift the scan shift SDC, and check_CORNER reads the views back.
set step [file tail $out_dir]
switch -regexp -matchvar match -- $step {
    {^(slow|typ|fast)$} -
    {^check_(slow|typ|fast)$} { set corner [lindex $match 1] }
    {^(slow|typ|fast)_(\d+)$} { lassign $match -> corner grade }
    {^func_(\d+)$} { set corner slow; set grade [lindex $match 1] }
    {^(block|shift)$} { set corner slow }
    default { error "views: unknown step $step" }
}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc file_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Two Liberty models agree when they differ only in numbers, each within 1% or 0.5 ps,
# since a session that extracts again rounds some table values the other way.
proc model_difference {first second} {
    set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
    if {[regsub -all -- $number $first #] ne [regsub -all -- $number $second #]} {
        return "its text differs beyond the numbers"
    }
    foreach a [regexp -all -inline -- $number $first] b [regexp -all -inline -- $number $second] {
        if {abs($a - $b) > max(0.0005, 0.01 * max(abs($a), abs($b)))} {
            return "a value reads $b against $a"
        }
    }
    return ""
}

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
set failures 0

# Whether a net reaches a cell other than a buffer or an inverter.
proc reaches_logic {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} { return 1 }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ni {"" NULL} && [reaches_logic $next]} { return 1 }
        }
    }
    return 0
}

# LIBRARIES
# Exactly one corner is loaded, so that each model carries its own corner's delays.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# DESIGN
if {[string match check_* $step]} {
    read_verilog $views_dir/$top.v
    link_design $top
} else {
    read_db $final_db
}
set ::clock_tree_built 1

# CORNER VIEWS
# The platform's rules give the final report's slack, which sign-off matches. The kit's
# min, nom and max rules for this extractor give about four times the coupling
# capacitance at minimum spacing, so they are not used and every corner has the same RC.
# The models are written at the grade the layout is built against. A step
# CORNER_GRADE repeats the corner at another grade into its own folder, under the
# delivered library name, so that the check can compare the two models as files. It
# extracts again, because a model written on the read-back SPEF alone differs in the
# last digit of some table indices.
if {[regexp {^(slow|typ|fast)(_\d+)?$} $step]} {
    set view_grade $::env(VIEW_MODEL_GRADE)
    set corner_dir $views_dir
    if {[info exists grade]} {
        set view_grade $grade
        set corner_dir $out_dir
    }
    read_sdc constraints/views.sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $corner_dir/${top}_$corner.spef
    read_spef $corner_dir/${top}_$corner.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ${top}_$corner $corner_dir/${top}_$corner.lib
}

# BLOCK VIEWS
if {$step eq "block"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views_dir/$top.v
}
if {[string match func_* $step]} {
    read_sdc constraints/func_$grade.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/${top}_func_$grade.sdc
}
if {$step eq "shift"} {
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/${top}_shift.sdc
}

# CHECKS
# Each view is read back on the written netlist. Every failure is listed before the
# session stops.
if {[string match check_* $step]} {
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    puts "check: netlist has [dict size $ports] ports"

    # Functional SDC of each grade
    # clk runs at the grade's clk_period and cfg_clk at twice that. Apart from the two
    # create_clock lines the grades' files must be the same.
    set grades $::env(VIEW_GRADES)
    set constraint_lines {}
    foreach grade $grades {
        set written $views_dir/${top}_func_$grade.sdc
        read_sdc $written
        set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
        if {$clocks ne {cfg_clk clk}} {
            fail "func SDC $grade: clocks are $clocks, expected clk and cfg_clk"
        } elseif {![regexp -line {^set clk_period ([0-9.]+)$} [file_text constraints/func_$grade.sdc] -> period]} {
            fail "func SDC $grade: constraints/func_$grade.sdc sets no clk_period"
        } else {
            foreach {clock expected} [list clk $period cfg_clk [expr {2 * $period}]] {
                set actual [get_property [get_clocks $clock] period]
                if {abs($actual - $expected) > 0.001} {
                    fail "func SDC $grade: $clock has a period of $actual ns, expected $expected ns"
                }
            }
            puts [format "check: func SDC %s has clk at %.3f ns and cfg_clk at %.3f ns" $grade \
                [get_property [get_clocks clk] period] [get_property [get_clocks cfg_clk] period]]
        }
        set lines {}
        foreach line [split [file_text $written] \n] {
            if {![string match "create_clock *" $line]} { dict incr lines $line }
        }
        dict set constraint_lines $grade $lines
    }
    set first [lindex $grades 0]
    foreach grade [lrange $grades 1 end] {
        set unpaired 0
        foreach {one other} [list $first $grade $grade $first] {
            set other_lines [dict get $constraint_lines $other]
            dict for {line count} [dict get $constraint_lines $one] {
                if {![dict exists $other_lines $line]} {
                    incr unpaired $count
                } elseif {[dict get $other_lines $line] < $count} {
                    incr unpaired [expr {$count - [dict get $other_lines $line]}]
                }
            }
        }
        if {$unpaired} {
            fail "func SDC $first and $grade: $unpaired lines besides create_clock are not in both"
        }
    }

    # SPEF
    # A driver may lack parasitics only where its net has no load (an open Q_N).
    read_spef $views_dir/${top}_$corner.spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated -1
    set partial -1
    set loaded_open 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set partial $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                fail "SPEF $corner: unannotated driver $name is not in the netlist"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                fail "SPEF $corner: driver $name has loads but no parasitics"
                incr loaded_open
            }
        } elseif {[string trim $line] ne ""} {
            fail "SPEF $corner: unread line '$line'"
        }
    }
    if {$unannotated < 0 || $partial < 0} {
        fail "SPEF $corner: annotation report gave no counts"
    } elseif {$partial > 0} {
        fail "SPEF $corner: $partial drivers annotated in part"
    }
    puts "check: SPEF $corner leaves $unannotated drivers without parasitics, $loaded_open of them with loads, $partial in part"

    # Timing model
    # In functional mode scan and test inputs are held and the scan outputs are gated
    # off, so these ports get no arc. Neither do inputs that only feed a port buffer,
    # such as the unused AXI4-Lite address and data bits.
    set idle_ports {^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}
    read_liberty $views_dir/${top}_$corner.lib
    set model [get_lib_cells -quiet ${top}_$corner/$top]
    if {$model eq ""} {
        fail "model $corner: no cell $top in ${top}_$corner.lib"
    } else {
        set model_pins {}
        foreach pin [get_lib_pins -of_objects $model] {
            dict set model_pins [get_name $pin] [get_property $pin direction]
        }
        dict for {name direction} $ports {
            if {![dict exists $model_pins $name]} {
                fail "model $corner: port $name is missing"
            } elseif {[dict get $model_pins $name] ne $direction} {
                fail "model $corner: port $name is [dict get $model_pins $name], not $direction"
            }
        }
        dict for {name direction} $model_pins {
            if {![dict exists $ports $name]} { fail "model $corner: pin $name is not a port" }
        }
        set with_arcs {}
        set arc_count 0
        foreach arc_set [$model timing_arc_sets] {
            incr arc_count
            foreach end [list [$arc_set from] [$arc_set to]] {
                set name [$end name]
                if {[dict exists $model_pins $name]} {
                    dict set with_arcs $name 1
                } else {
                    foreach bit [dict keys $model_pins "$name\\\[*"] { dict set with_arcs $bit 1 }
                }
            }
        }
        set idle 0
        set unread 0
        foreach name [dict keys $ports] {
            if {[dict exists $with_arcs $name]} continue
            if {[regexp $idle_ports $name]} {
                incr idle
            } elseif {[dict get $ports $name] eq "input" && ![reaches_logic [get_nets -of_objects [get_ports $name]]]} {
                incr unread
            } else {
                fail "model $corner: port $name has no timing arc"
            }
        }
        puts "check: model $corner has [dict size $model_pins] pins and $arc_count arc sets"
        puts "check: model $corner leaves out $idle scan and test ports and $unread unread inputs"
    }

    # One model for every grade
    # No arc of a model depends on the clock period, so one model serves both grades as
    # long as the model written at the other grade agrees with it.
    foreach compared $::env(VIEW_MODEL_CHECKS) {
        lassign [split $compared _] compared_corner grade
        if {$compared_corner ne $corner} continue
        set other $views_dir/sessions/$compared/${top}_$corner.lib
        if {![file exists $other]} {
            fail "model $corner: no model written at grade $grade"
        } elseif {[set difference [model_difference [file_text $views_dir/${top}_$corner.lib] [file_text $other]]] ne ""} {
            fail "model $corner: the model written at grade $grade differs from the delivered one: $difference"
        } else {
            puts "check: model $corner agrees at grade $grade"
        }
    }

    # Abstract
    # Signal pins lie on Metal2 to Metal5 and the supplies on the TopMetal1 straps.
    if {$corner eq "slow"} {
        read_lef $views_dir/$top.lef
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            fail "LEF: no macro $top"
        } else {
            set pins {}
            set supplies {}
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                set layers {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
                    }
                }
                set layers [lsort -unique $layers]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    if {$layers ne "TopMetal1"} { fail "LEF: supply $name is on $layers" }
                    lappend supplies $name
                    continue
                }
                dict set pins $name 1
                if {![llength $layers]} {
                    fail "LEF: pin $name has no shape"
                }
                foreach layer $layers {
                    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "LEF: pin $name is on $layer" }
                }
            }
            foreach name [dict keys $ports] {
                if {![dict exists $pins $name]} { fail "LEF: port $name is missing" }
            }
            foreach name [dict keys $pins] {
                if {![dict exists $ports $name]} { fail "LEF: pin $name is not a port" }
            }
            if {[lsort $supplies] ne {VDD VSS}} { fail "LEF: supplies are [lsort $supplies]" }
            puts "check: LEF has [dict size $pins] signal pins and supplies [lsort $supplies]"
        }
    }

    # Shift SDC
    read_sdc $views_dir/${top}_shift.sdc
    foreach clock [all_clocks] {
        if {abs([get_property $clock period] - 40.0) > 0.001} {
            fail "shift SDC: [get_name $clock] has a period of [get_property $clock period] ns"
        }
    }

    if {$failures} {
        error "views: $failures checks failed"
    }
    puts "check: views of $corner pass"
}
