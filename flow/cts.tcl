source flow/setup.tcl
load_design $out_dir/2_place.odb
set block [ord::get_db_block]

# CLOCK TREE
# Estimates follow the extraction rules from here on. A tree balanced on the platform's
# wire values alone showed 0.17 ns of register skew on that estimate and 0.32 ns after
# extraction.
run_hook before_clock_tree $platform/IHP_rcx_patterns.rules

# THROUGH-BUS LEAVES
# The tree builder puts no cells into the fenced windows. It drove the west window from
# the far side of the waveform buffer, and once those buffers were pulled into the window
# after the tree, that window was the latest on the die. Each window therefore gets its own
# leaf buffers before the tree, one to a cluster of flops along the window, and the tree is
# balanced on them. They are dont_touch so that later steps neither resize nor remove them.
foreach group [$block getGroups] {
    if {![string match through_* [$group getName]]} continue
    set flops {}
    foreach inst [$group getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[$inst getLocation]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    for {set first 0} {$first < [llength $flops]} {incr first $cts_cluster_size} {
        set cluster [lrange $flops $first [expr {$first + $cts_cluster_size - 1}]]
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach entry $cluster {
            lassign $entry inst x y
            lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
            incr x_sum $x
            incr y_sum $y
        }
        set location [list [ord::dbu_to_microns [expr {$x_sum / [llength $cluster]}]] \
            [ord::dbu_to_microns [expr {$y_sum / [llength $cluster]}]]]
        set leaf [insert_buffer -buffer_cell $cts_window_leaf -load_pins $pins -location $location \
            -buffer_name [$group getName]_clock -net_name [$group getName]_clock]
        $group addInst [sta::sta_to_db_inst $leaf]
        set_dont_touch $leaf
    }
}
detailed_placement

source flow/gate_clones.tcl
clone_clock_gates $gate_clone_limit $gate_clone_size
detailed_placement

# The kit's Liberty limits fanout to eight, on clocks too, so the leaves are clustered by eight.
# Leaves of sg13g2_buf_2 with one or two loads were the late end of the spread on
# extraction (1.883 against a 1.753 ns mean at slow), so the tree starts at sg13g2_buf_4.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

set_propagated_clock [all_clocks]

# CLOCK ROOT BALANCE
# The two trees share no path, so the crossings carry the derate on both latencies and
# any imbalance goes straight into their hold or setup. Delay cells go in at the cfg_clk
# root until its mean latency is within the tolerance of clk's, at the slow corner.
set ::clock_tree_built 1
estimate_parasitics -placement

proc mean_latencies {} {
    list [mean_clock_arrival clk slow] [mean_clock_arrival cfg_clk slow]
}

lassign [mean_latencies] clk_latency cfg_latency
puts [format "clock balance: before clk %.3f ns, cfg_clk %.3f ns, target cfg_clk %.3f ns" $clk_latency $cfg_latency \
    [expr {$clk_latency + $clock_balance_offset}]]
set cfg_target [expr {$clk_latency + $clock_balance_offset}]

set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set cfg_root [[lindex [$cfg_port_net getITerms] 0] getInst]
set root_location [lmap value [$cfg_root getLocation] { ord::dbu_to_microns $value }]
set delay_count 0
while {$cfg_target - $cfg_latency > $clock_balance_tolerance} {
    if {$delay_count >= $clock_balance_max_cells} {
        error "clock balance: still [format %.3f [expr {$cfg_target - $cfg_latency}]] ns from the target after $delay_count cells"
    }
    set delay [insert_buffer -net [$cfg_port_net getName] -buffer_cell [lindex $clock_balance_cells 0] \
        -location $root_location -buffer_name cfg_clk_delay -net_name cfg_clk_delayed]
    incr delay_count

    # Of the candidate cells, the one that leaves the smallest imbalance is kept. The
    # estimate puts more delay on the long clk wires than extraction does, so a cell that
    # leaves cfg_clk no later than clk is preferred.
    set best_cell ""
    foreach cell $clock_balance_cells {
        replace_cell $delay $cell
        estimate_parasitics -placement
        set cfg_trial [lindex [mean_latencies] 1]
        set late [expr {$cfg_trial > $cfg_target}]
        set imbalance [expr {abs($cfg_target - $cfg_trial)}]
        if {$best_cell eq "" || $late < $best_late || ($late == $best_late && $imbalance < $best_imbalance)} {
            set best_cell $cell
            set best_late $late
            set best_imbalance $imbalance
            set best_latency $cfg_trial
        }
    }
    replace_cell $delay $best_cell
    set cfg_latency $best_latency
    puts [format "clock balance: %s %s, cfg_clk %.3f ns" [get_full_name $delay] $best_cell $cfg_latency]
}

# The delay cells step by 0.05 to 0.7 ns, so the last two are chosen again together, which
# leaves the finest imbalance that the candidates give.
set delays {}
foreach inst [$block getInsts] {
    if {[string match cfg_clk_delay* [$inst getName]]} { lappend delays [$inst getName] }
}
if {[llength $delays] >= 2 && abs($cfg_target - $cfg_latency) > $clock_balance_tolerance} {
    lassign [lrange [lsort -dictionary $delays] end-1 end] first second
    set best {}
    foreach cell_first $clock_balance_cells {
        foreach cell_second $clock_balance_cells {
            replace_cell [get_cells $first] $cell_first
            replace_cell [get_cells $second] $cell_second
            estimate_parasitics -placement
            set imbalance [expr {abs($cfg_target - [lindex [mean_latencies] 1])}]
            if {![llength $best] || $imbalance < [lindex $best 0]} {
                set best [list $imbalance $cell_first $cell_second]
            }
        }
    }
    lassign $best imbalance cell_first cell_second
    replace_cell [get_cells $first] $cell_first
    replace_cell [get_cells $second] $cell_second
    estimate_parasitics -placement
    puts [format "clock balance: last two cells %s and %s, %.3f ns apart" $cell_first $cell_second $imbalance]
}

lassign [mean_latencies] clk_latency cfg_latency
puts [format "clock balance: after clk %.3f ns, cfg_clk %.3f ns, %d cells" $clk_latency $cfg_latency $delay_count]
if {abs($clk_latency + $clock_balance_offset - $cfg_latency) > $clock_balance_tolerance} {
    error "clock balance: cfg_clk ends [format %.3f [expr {$clk_latency + $clock_balance_offset - $cfg_latency}]] ns from its target"
}

# Port budgets count from the mean clock arrival, which is known only behind the tree, so
# the constraints are read again.
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
gather_through_bus_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_cts
write_verilog $out_dir/3_cts.v
source flow/reports.tcl
report_stage 3_cts
report_clock_skew > $out_dir/3_cts.skew.rpt
