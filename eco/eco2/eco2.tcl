source flow/setup.tcl
source eco/eco_queries.tcl
load_design $::env(BASE_LAYOUT)/5_final.odb
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_used {}
set eco_touched {}
set eco_gates {}
set eco_fanout 8
set report [open $out_dir/6_eco.changes.rpt w]

# The router follows the edits from here on.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# MAD FLOOR
# The threshold's shift-and-add forms partial = product[23:8] + (multiplier[0] ? F : 0),
# where F is the floored MAD, and writes partial[16:0] to product[23:7]. Below 0x0010 the
# MAD has bits 15:4 clear, and F is 0x0010. The change therefore:
# - sets bit 4 of the adder's MAD input when the MAD is low,
# - clears the carry out of bits 3:0 when the MAD is low, and
# - loads product[10:7] with product[11:8] when the MAD is low (a sum of 0 in bits 3:0).
# Bits 3:0 of the MAD stay wired to the adder as they are, so the carry chain starts as
# early as before and the floor joins it four bits later.
set block [ord::get_db_block]
set mad_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend mad_flops [register_inst "u_front.u_noise.noise_mad\\\[$bit\\\]*"]
}
set product_flops {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend product_flops [register_inst "u_front.u_noise.product\\\[$bit\\\]*"]
}
set multiplier_0 [register_inst "u_front.u_noise.multiplier\\\[0\\\]*"]

proc mad_q {bit} {
    [[lindex $::mad_flops $bit] findITerm Q] getNet
}

proc mad_q_n {bit} {
    set iterm [[lindex $::mad_flops $bit] findITerm Q_N]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    $iterm getNet
}

proc cone_registers {inst limit} {
    set found {}
    set seen {}
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$current getName] in $seen} continue
        lappend seen [$current getName]
        if {[llength $seen] > $limit} { error "eco: cone of [plain_name $inst] exceeds $limit cells" }
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach bterm [[$output getNet] getBTerms] { lappend found "port [$bterm getName]" }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[is_sequential [$load getInst]]} {
                    lappend found [plain_name [$load getInst]]
                } else {
                    lappend queue [$load getInst]
                }
            }
        }
    }
    lsort -unique $found
}

# Loads of MAD bit 4, on Q or Q_N, whose cone ends only on the product registers. A load
# whose cone reaches the product and other registers stops the change.
set bit_4_loads {}
foreach pin {Q Q_N} {
    set iterm [[lindex $mad_flops 4] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || [is_sequential [$load getInst]]} continue
        set product 0
        set other {}
        foreach register [cone_registers [$load getInst] 400] {
            if {[string match "u_front.u_noise.product*" $register]} { incr product } else { lappend other $register }
        }
        set where [format %s/%s [plain_name [$load getInst]] [[$load getMTerm] getName]]
        if {$product && [llength $other]} {
            error "eco: MAD bit 4 $pin load $where reaches the product and [lindex $other 0]"
        }
        if {$product} {
            lappend bit_4_loads [list [expr {$pin eq "Q_N"}] $load]
            puts $report "MAD bit 4: $pin load $where takes the floored bit"
        } else {
            puts $report "MAD bit 4: $pin load $where stays ([llength $other] registers, none of the product)"
        }
    }
}
if {![llength $bit_4_loads]} { error "eco: MAD bit 4 has no load in the product's cone" }

# Carry out of bits 3:0: product[11:8] plus multiplier[0] times MAD[3:0], 16 or more.
set carry_registers [concat [lrange $product_flops 8 11] [lrange $mad_flops 0 3] [list $multiplier_0]]
set carry [find_function_net $carry_registers \
    {(($r0 + 2*$r1 + 4*$r2 + 8*$r3) + $r8 * ($r4 + 2*$r5 + 4*$r6 + 8*$r7)) >= 16} 14]
if {$carry eq ""} { error "eco: no net of the adder holds the carry out of bits 3:0" }
puts $report "carry out of bits 3:0: net [[lindex $carry 0] getName], [expr {[lindex $carry 1] ? "inverted" : "true"}],\
    [load_count [lindex $carry 0]] loads"

# The product clears in phase ROUND (3'd2).
set phase {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend phase [register_inst "u_front.u_noise.phase\\\[$bit\\\]*"]
}
set round [find_function_net $phase {!$r0 && $r1 && !$r2} 8]
if {$round eq ""} { error "eco: no net holds phase ROUND" }
puts $report "phase ROUND: net [[lindex $round 0] getName], [expr {[lindex $round 1] ? "inverted" : "true"}]"

# MAD 0x0010 OR MORE
# high is set when any of MAD bits 15:4 is set, and low is its complement. Bits 15:8 are
# reduced to one net in the spare cluster nearest to their flops, which a buf_8 drives to
# the cluster nearest to the adder. There bits 7:4 join them, and the gates that feed the
# adder stand, so that the floor crosses three spans of wire: flops to cluster, cluster to
# cluster, and cluster to adder. Pairs of bits are taken by nor2 on Q, or by nand2 on Q_N
# where both flops have one.
proc cluster_of {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    return $cluster
}

proc cluster_centres {} {
    set sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend sums [cluster_of $inst] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict map {cluster points} $sums { centre $points }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_cluster {point {excluded {}}} {
    set best ""
    dict for {cluster centre} $::cluster_centres {
        if {$cluster in $excluded} continue
        set length [distance $point $centre]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $cluster $length] }
    }
    lindex $best 0
}

# Like spare_gate, on a free spare of the given cluster.
proc cluster_gate {cluster master inputs name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_${cluster}_*" [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[$inst getName] in $::eco_used} continue
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        return [spare_gate $master $inputs $name [lrepeat 8 $point]]
    }
    error "eco: cluster $cluster has no free $master"
}

foreach bit {8 10 12 13} {
    if {[mad_q_n $bit] eq ""} { error "eco: MAD bit $bit has no Q_N" }
}
set cluster_centres [cluster_centres]
set adder_point [net_location [lindex $carry 0]]
set upper_point [centre [lmap bit {8 9 10 11 12 13 14 15} { net_location [mad_q $bit] }]]
set upper [nearest_cluster $upper_point]
set near [nearest_cluster $adder_point [list $upper]]
puts $report [format "spare clusters: %s next to MAD bits 15:8 (%.0f um), %s next to the adder (%.0f um), %.0f um apart" \
    $upper [ord::dbu_to_microns [distance $upper_point [dict get $cluster_centres $upper]]] \
    $near [ord::dbu_to_microns [distance $adder_point [dict get $cluster_centres $near]]] \
    [ord::dbu_to_microns [distance [dict get $cluster_centres $upper] [dict get $cluster_centres $near]]]]

set zero_9_11 [cluster_gate $upper sg13g2_nor2_1 [list [mad_q 9] [mad_q 11]] eco_mad_zero_9_11]
set zero_14_15 [cluster_gate $upper sg13g2_nor2_1 [list [mad_q 14] [mad_q 15]] eco_mad_zero_14_15]
set set_12_13 [cluster_gate $upper sg13g2_nand2_1 [list [mad_q_n 12] [mad_q_n 13]] eco_mad_set_12_13]
set set_8_10 [cluster_gate $upper sg13g2_nand2_1 [list [mad_q_n 8] [mad_q_n 10]] eco_mad_set_8_10]
set zero_upper [cluster_gate $upper sg13g2_nor2_1 [list $set_12_13 $set_8_10] eco_mad_zero_upper]
set zero_middle [cluster_gate $upper sg13g2_and2_1 [list $zero_9_11 $zero_14_15] eco_mad_zero_middle]
set set_8_15 [cluster_gate $upper sg13g2_nand2_1 [list $zero_upper $zero_middle] eco_mad_set_8_15]
set set_8_15 [cluster_gate $upper sg13g2_buf_8 [list $set_8_15] eco_mad_set_8_15_buffered]

set zero_4_6 [cluster_gate $near sg13g2_nor2_1 [list [mad_q 4] [mad_q 6]] eco_mad_zero_4_6]
set zero_5_7 [cluster_gate $near sg13g2_nor2_1 [list [mad_q 5] [mad_q 7]] eco_mad_zero_5_7]
set set_lower [cluster_gate $near sg13g2_nand2_1 [list $zero_4_6 $zero_5_7] eco_mad_set_lower]
set high [cluster_gate $near sg13g2_or2_1 [list $set_8_15 $set_lower] eco_mad_high]
set low [cluster_gate $near sg13g2_inv_4 [list $high] eco_mad_low]

# CARRY OUT OF BITS 3:0
# The carry net keeps its loads' sense: a true carry is ANDed with high, an inverted one
# ORed with low.
lassign $carry carry_net carry_inverted
set carry_loads {}
foreach iterm [$carry_net getITerms] {
    if {[$iterm isInputSignal]} { lappend carry_loads $iterm }
}
if {$carry_inverted} {
    set fixed [cluster_gate $near sg13g2_or2_1 [list $carry_net $low] eco_mad_carry_n]
} else {
    set fixed [cluster_gate $near sg13g2_and2_1 [list $carry_net $high] eco_mad_carry]
}
foreach iterm $carry_loads {
    join_pin $iterm $fixed
}

# MAD BIT 4
set index 0
foreach move $bit_4_loads {
    lassign $move inverted load
    set point [pin_location $load]
    if {$inverted} {
        set net [spare_gate sg13g2_nor2_1 [list [mad_q 4] $low] eco_mad_floor_n_4_$index [list $point $point]]
    } elseif {[mad_q_n 4] ne ""} {
        set net [cluster_gate $near sg13g2_nand2_1 [list [mad_q_n 4] $high] eco_mad_floor_4_$index]
    } else {
        set net [spare_gate sg13g2_or2_1 [list [mad_q 4] $low] eco_mad_floor_4_$index [list $point $point]]
    }
    join_pin $load $net
    incr index
}

# PRODUCT BITS 10:7
# With the MAD low, product[7 + i] loads product[8 + i] outside phase ROUND and 0 in it.
lassign $round round_net round_inverted
for {set bit 7} {$bit < 11} {incr bit} {
    set flop [lindex $product_flops $bit]
    set source [lindex $product_flops [expr {$bit + 1}]]
    set literal [and_tree [list [list [[$source findITerm Q] getNet] 0] [list $round_net [expr {!$round_inverted}]]] \
        eco_product_hold_$bit]
    set hold [true_net $literal eco_product_hold_$bit]
    set old [[$flop findITerm D] getNet]
    set new [spare_gate sg13g2_mux2_1 [list $old $hold $low] eco_product_next_$bit]
    join_pin [$flop findITerm D] $new
}

# ID VERSION
# Version 3 sets bit 0 of the ID. The read data register loads 0 in reset and the read
# value otherwise, so bit 0 takes an OR with a read of word 0 outside reset.
# ID is word 0, so the read address bits 11:2 are all 0.
set address_bits {}
for {set bit 2} {$bit < 12} {incr bit} {
    lappend address_bits [list [port_net "s_axil_araddr\[$bit\]"] 1]
}
set is_id [and_tree $address_bits eco_read_id]

# The synchronous cfg_clk reset of the read data comes from the leaf of its tree with the
# fewest loads.
set bit_0 [register_inst "u_axil_regs.s_axil_rdata\\\[0\\\]*"]
set tree {}
foreach flop [$block getInsts] {
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || ![synchronizer_first_stage $flop]} continue
    if {[source_port [[$flop findITerm D] getNet]] ne "cfg_rst_n"} continue
    set second [flop_loads [[$flop findITerm Q] getNet]]
    foreach iterm [[[[lindex $second 0] findITerm Q] getNet] getITerms] {
        if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            set tree [list [[[$iterm getInst] findITerm X] getNet]]
        }
    }
}
if {![llength $tree]} { error "eco: no cfg_rst_n reset tree behind its synchronizer" }
set reset_leaf ""
while {[llength $tree]} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match reset*_buffer_* [[$iterm getInst] getName]]} {
            lappend tree [[[$iterm getInst] findITerm X] getNet]
        } else {
            incr loads
        }
    }
    if {$loads && ($reset_leaf eq "" || $loads < $reset_loads)} {
        set reset_leaf $net
        set reset_loads $loads
    }
}
puts $report "cfg_clk reset leaf: [$reset_leaf getName], $reset_loads loads"

set id_value [and_tree [list $is_id [list $reset_leaf 0]] eco_id_read]
set old [[$bit_0 findITerm D] getNet]
set term [true_net $id_value eco_id_read]
set new [spare_gate sg13g2_or2_1 [list $old $term] eco_read_data_0]
join_pin [$bit_0 findITerm D] $new

# FANOUT CHECK
foreach name [lsort -unique [lmap net $eco_touched { $net getName }]] {
    set loads [load_count [$block findNet $name]]
    if {$loads > $eco_fanout} {
        error "eco: $name has $loads loads after the change, more than $eco_fanout"
    }
}

# ROUTING
# Only the touched nets lose their wires. The router then routes them and keeps the other
# wires where it can.
set touched [lsort -unique [lmap net $eco_touched { $net getName }]]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $out_dir/6_eco.drc.rpt
check_antennas -report_file $out_dir/6_eco.antenna.rpt

# RECORD
puts $report "spare cells used: [llength $eco_used]"
foreach gate $eco_gates {
    puts $report "  $gate"
}
# Spares left for a later change, by cluster.
set totals {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    dict incr totals $cluster
    dict incr taken $cluster 0
    if {[$inst getName] in $eco_used} { dict incr taken $cluster }
}
set left 0
foreach cluster [lsort -dictionary [dict keys $totals]] {
    incr left [expr {[dict get $totals $cluster] - [dict get $taken $cluster]}]
}
set spares 0
foreach cluster [dict keys $totals] { incr spares [dict get $totals $cluster] }
puts $report "spare cells left: $left of $spares in [dict size $totals] clusters"
foreach cluster [lsort -dictionary [dict keys $totals]] {
    if {[dict get $taken $cluster]} {
        puts $report [format "  cluster %s: %d used, %d of %d left" $cluster [dict get $taken $cluster] \
            [expr {[dict get $totals $cluster] - [dict get $taken $cluster]}] [dict get $totals $cluster]]
    }
}
set untouched {}
set untouched_cells 0
foreach cluster [dict keys $totals] {
    if {[dict get $taken $cluster]} continue
    lappend untouched $cluster
    incr untouched_cells [dict get $totals $cluster]
}
puts $report "  [llength $untouched] clusters untouched, $untouched_cells cells"
puts $report "nets touched: [llength $touched]"
foreach name $touched {
    set net [$block findNet $name]
    set length 0.0
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        set length [ord::dbu_to_microns [[$net getWire] getLength]]
    }
    puts $report [format "  %s %.1f" $name $length]
}
close $report

# RESULT
extract_wires $platform/IHP_rcx_patterns.rules
write_spef $out_dir/6_eco.spef
save_stage 6_eco
write_verilog $out_dir/6_eco.v
source flow/reports.tcl
report_stage 6_eco
