source flow/report_stages.tcl

# Timing, size and utilization of a stage, to the log and to NAME.rpt.
proc report_stage {name} {
    set block [ord::get_db_block]
    set report [open $::out_dir/$name.rpt w]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set buffers 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
        if {[string match sg13g2_sdf* [$master getName]]} { incr flops }
    }
    set lines [list \
        [format "stage %s" $name] \
        [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        [format "cells %d" $cells] \
        [format "buffers %d" $buffers] \
        [format "flops %d" $flops] \
        [format "cell_area_um2 %.0f" $cell_area] \
        [format "macro_area_um2 %.0f" $macro_area] \
        [format "core_area_um2 %.0f" $core_area] \
        [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report

    report_checks -path_delay max -group_path_count 5 -format end > $::out_dir/$name.setup.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::out_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format end > $::out_dir/$name.hold.rpt
    report_fit_stages $::out_dir/$name.fit_stages.rpt
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_crossings $::out_dir/$name.crossings.rpt
    }
}

# Mean latency of both clocks and the worst slack of the paths between them, per corner.
proc report_crossings {file} {
    set lines {}
    foreach corner {slow fast} {
        foreach clock {clk cfg_clk} {
            lappend lines [format "latency %s %s %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        foreach corner {slow fast} {
            foreach {check delay} {setup max hold min} {
                set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -corner $corner]
                lappend lines [format "crossing %s %s %s %s %.3f" $from $to $check $corner [get_property $path slack]]
            }
        }
    }
    set report [open $file w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}

# Violations by class: setup and hold endpoints with their worst slack, slew, load and
# fanout limits, and the markers of a router DRC report.
proc count_violations {drc_file} {
    if {![file exists $drc_file]} {
        error "count_violations: no DRC report $drc_file"
    }
    set channel [open $drc_file]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^\s*violation type:} $text]
    if {!$markers && [string trim $text] ne ""} {
        error "count_violations: no marker read in $drc_file"
    }
    return [dict create \
        setup [sta::endpoint_violation_count max] \
        setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        hold [sta::endpoint_violation_count min] \
        hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        max_slew [sta::max_slew_violation_count] \
        max_capacitance [sta::max_capacitance_violation_count] \
        max_fanout [sta::max_fanout_violation_count] \
        drc $markers]
}

proc write_violations {file before after} {
    set report [open $file w]
    foreach line [list [format "%-16s %10s %10s" class before after]] {
        puts $line
        puts $report $line
    }
    dict for {class count} $before {
        set line [format "%-16s %10s %10s" $class $count [dict get $after $class]]
        puts $line
        puts $report $line
    }
    close $report
}
