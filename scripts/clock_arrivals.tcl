source flow/queries.tcl
set db_file $::env(ARRIVALS_DB)
set parasitics $::env(ARRIVALS_PARASITICS)
set sdc_file $::env(ARRIVALS_SDC)
set corner $::env(ARRIVALS_CORNER)
set clock [expr {[info exists ::env(ARRIVALS_CLOCK)] ? $::env(ARRIVALS_CLOCK) : "clk"}]
set extremes [expr {[info exists ::env(ARRIVALS_EXTREMES)] ? $::env(ARRIVALS_EXTREMES) : 10}]
set sinks_file [expr {[info exists ::env(ARRIVALS_SINKS)] ? $::env(ARRIVALS_SINKS) : ""}]
set spare_pattern [expr {[info exists ::env(ARRIVALS_SPARES)] ? $::env(ARRIVALS_SPARES) : {^spare_[0-9]+_sdfrbpq_1_[0-9]+$}}]
set bin_width 0.025
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# INPUTS
# ARRIVALS_PARASITICS is a SPEF file, or "placement" for the layout's own estimate.
if {![dict exists $cell_corners $corner]} {
    error "arrivals: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
set inputs [concat $lefs $libs [list $db_file $sdc_file]]
if {$parasitics ne "placement"} { lappend inputs $parasitics }
set missing {}
foreach file $inputs {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    error "arrivals: missing input [join $missing {, }]"
}

# LAYOUT AND ONE CORNER
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $parasitics

    # A driver may lack parasitics only where its net has no load.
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
        error "arrivals: SPEF leaves $loaded loaded drivers without parasitics (report count $unannotated)"
    }
    puts "parasitics [file tail $parasitics] unannotated drivers $unannotated, none with loads"
}

# CLOCK PATH OF A SINK
# Walks from a clock pin back to the port, counting the repeaters and noting the first
# clock gate on the way.
proc is_clock_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}
proc clock_path {iterm} {
    set net [$iterm getNet]
    set leaf [driver_of $net]
    set depth 0
    set gate ""
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $depth $gate $leaf]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            incr depth
            set net [[$inst findITerm A] getNet]
        } elseif {[is_clock_gate $inst]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    error "arrivals: the clock of [[$iterm getInst] getName] does not reach a port through repeaters and gates"
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [ord::dbu_to_microns [$wire getLength]]
    }
    set box [$net getTermBBox]
    expr {[ord::dbu_to_microns [$box dx]] + [ord::dbu_to_microns [$box dy]]}
}

# SINKS
# Register and SRAM clock pins come from the timer, clock-gate pins from the database. The
# arrival is midway between early and late, so the OCV derates drop out.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} {
        error "arrivals: no clock arrival at [get_full_name $pin] (early '$early', late '$late')"
    }
    expr {($early + $late) / 2.0}
}

set sink_pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
if {![llength $sink_pins]} {
    error "arrivals: $clock clocks no register"
}
set gate_pins {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL" && [lindex [clock_path $iterm] 0] eq $clock} {
        lappend gate_pins [sta::db_to_sta_pin $iterm]
    }
}

set sinks {}
foreach pin [concat $sink_pins $gate_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [clock_path $iterm] port depth gate leaf
    set group [$inst getGroup]
    if {[[$inst getMaster] getName] in $sram_masters} {
        set class sram
    } elseif {[is_clock_gate $inst]} {
        set class gate
    } elseif {$group ne "NULL" && [string match through_* [$group getName]]} {
        set class [$group getName]
    } elseif {$gate ne ""} {
        set class gated
    } else {
        set class free
    }
    set leaf_cell ""
    set leaf_fanout 0
    if {$leaf ne ""} {
        set leaf_cell [[[$leaf getInst] getMaster] getName]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { incr leaf_fanout }
        }
    }
    lassign [$inst getLocation] x y
    lappend sinks [dict create pin [get_full_name $pin] inst [$inst getName] class $class arrival [arrival $pin] \
        depth $depth gate $gate leaf_cell $leaf_cell leaf_fanout $leaf_fanout \
        leaf_wire [wire_length [$iterm getNet]] x [ord::dbu_to_microns $x] y [ord::dbu_to_microns $y]]
}

# STATISTICS BY CLASS
# Flops are every sink but the SRAMs and gates, as in the latency figures.
proc class_line {label members} {
    if {![llength $members]} return
    set times [lsort -real [lmap sink $members { dict get $sink arrival }]]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    puts [format "class %-14s count %5d least %.3f greatest %.3f spread %.3f mean %.3f" \
        $label [llength $times] [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] [expr {$sum / [llength $times]}]]
}
set classes [lsort -unique [lmap sink $sinks { dict get $sink class }]]
set flops [lmap sink $sinks { expr {[dict get $sink class] in {sram gate} ? [continue] : $sink} }]
puts "arrivals $clock $corner [file tail $db_file] [file tail $parasitics]"
class_line flops $flops
foreach class $classes {
    class_line $class [lmap sink $sinks { expr {[dict get $sink class] eq $class ? $sink : [continue]} }]
}

# FUNCTIONAL AND SPARE FLOPS
# The spare flops hang on leaves of their own and carry no path until an ECO uses them, so
# their skew is given apart from that of the functional flops. They all run on clk, so for
# cfg_clk the spare line is left out.
set spare_names {}
foreach inst [$block getInsts] {
    if {[regexp -- $spare_pattern [$inst getName]]} { dict set spare_names [$inst getName] 1 }
}
if {![dict size $spare_names]} {
    error "arrivals: no instance matches the spare-flop pattern '$spare_pattern'"
}
set spares {}
set functional {}
foreach sink $flops {
    if {[dict exists $spare_names [dict get $sink inst]]} {
        lappend spares $sink
    } else {
        lappend functional $sink
    }
}
if {$clock eq "clk" && [llength $spares] != [dict size $spare_names]} {
    error "arrivals: [dict size $spare_names] instances match the spare-flop pattern '$spare_pattern', but only [llength $spares] are $clock flops"
}
if {![llength $functional]} {
    error "arrivals: every $clock flop matches the spare-flop pattern '$spare_pattern'"
}

proc skew_line {label members} {
    set sorted [lsort -real -index 1 [lmap sink $members { list [dict get $sink inst] [dict get $sink arrival] }]]
    lassign [lindex $sorted 0] earliest_inst earliest
    lassign [lindex $sorted end] latest_inst latest
    puts [format "skew %s %s %.3f count %d (earliest %s %.3f latest %s %.3f)" $::clock $label \
        [expr {$latest - $earliest}] [llength $members] [string map {\\ {}} $earliest_inst] $earliest \
        [string map {\\ {}} $latest_inst] $latest]
}
skew_line functional $functional
if {[llength $spares]} {
    skew_line spare $spares
}

# MEAN ARRIVAL OF BOTH CLOCKS
# Over the flip-flops of each clock, without the SRAMs, as the root balancing counts them.
proc flop_mean {name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $name] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} continue
        set sum [expr {$sum + [arrival $pin]}]
        incr count
    }
    if {!$count} {
        error "arrivals: $name clocks no flip-flop"
    }
    expr {$sum / $count}
}
set clk_mean [flop_mean clk]
set cfg_mean [flop_mean cfg_clk]
puts [format "mean clk %.3f cfg_clk %.3f difference %.3f" $clk_mean $cfg_mean [expr {$clk_mean - $cfg_mean}]]

# HISTOGRAM
set times [lmap sink $sinks { dict get $sink arrival }]
set first [expr {floor([tcl::mathfunc::min {*}$times] / $bin_width)}]
set last [expr {floor([tcl::mathfunc::max {*}$times] / $bin_width)}]
set counts {}
foreach sink $sinks {
    dict incr counts [expr {int(floor([dict get $sink arrival] / $bin_width))}],[dict get $sink class]
}
puts [format "%-13s%s" "bin (ns)" [join [lmap class $classes { format %16s $class }] ""]]
for {set bin [expr {int($first)}]} {$bin <= $last} {incr bin} {
    set row [format "%.3f-%.3f " [expr {$bin * $bin_width}] [expr {($bin + 1) * $bin_width}]]
    foreach class $classes {
        append row [format %16d [expr {[dict exists $counts $bin,$class] ? [dict get $counts $bin,$class] : 0}]]
    }
    puts $row
}

# EXTREMES
set sorted [lsort -real -index 1 [lmap sink $flops { list $sink [dict get $sink arrival] }]]
set sorted [lmap entry $sorted { lindex $entry 0 }]
proc sink_line {end sink} {
    puts [format "%-8s %.3f %-14s depth %d %-13s fanout %d wire %7.1f at %7.1f %7.1f %s %s" $end \
        [dict get $sink arrival] [dict get $sink class] [dict get $sink depth] [dict get $sink leaf_cell] \
        [dict get $sink leaf_fanout] [dict get $sink leaf_wire] [dict get $sink x] [dict get $sink y] \
        [dict get $sink pin] [dict get $sink gate]]
}
foreach sink [lrange $sorted 0 [expr {$extremes - 1}]] { sink_line earliest $sink }
foreach sink [lrange $sorted end-[expr {$extremes - 1}] end] { sink_line latest $sink }

# SINK LIST
if {$sinks_file ne ""} {
    set columns {pin class arrival depth gate leaf_cell leaf_fanout leaf_wire x y}
    set out [open $sinks_file w]
    puts $out [join $columns ,]
    foreach sink $sinks {
        puts $out [join [lmap column $columns { dict get $sink $column }] ,]
    }
    close $out
}
