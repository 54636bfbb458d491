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

# SATURATED WINDOW
# win_peak is a mux of the context's peak copies, and its twelve output nets lie in the
# cones of the write-data bits that take it for word 11 (63:52). For each bit we take the
# net of that cone with the smallest support that holds the twelve copies of the bit and
# follows them, all at 1 against all at 0, both with every other register at 0 and in the
# cycle that writes word 10 (three result words left). Its polarity comes with it.
set raw_pending [register_inst "u_packer.raw_pending*"]
set left_low [register_inst "u_packer.result_left\\\[0\\\]*"]
set left_high [register_inst "u_packer.result_left\\\[1\\\]*"]
set word_10 [list [$left_low getName] 1 [$left_high getName] 1]
set peak_literals {}
for {set bit 0} {$bit < 12} {incr bit} {
    set copies {}
    foreach inst [$block getInsts] {
        if {[string match "*peak_copy\\\[$bit\\\]*" [plain_name $inst]]} { lappend copies [$inst getName] }
    }
    if {[llength $copies] != 12} {
        error "eco: found [llength $copies] peak copies of bit $bit, expected 12"
    }
    set target [register_inst "u_packer.write_data\\\[[expr {52 + $bit}]\\\]*"]
    set candidates {}
    foreach net [cone_nets [$target findITerm D] 400] {
        set held [support $net]
        set all 1
        foreach copy $copies {
            if {$copy ni $held} { set all 0 }
        }
        if {$all} { lappend candidates [list $net [llength $held]] }
    }
    set best ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        set net [lindex $candidate 0]
        set ones [concat {*}[lmap copy $copies { list $copy 1 }]]
        set zeros [concat {*}[lmap copy $copies { list $copy 0 }]]
        set idle [list [evaluate $net $ones] [evaluate $net $zeros]]
        set writing [list [evaluate $net [concat $ones $word_10]] [evaluate $net [concat $zeros $word_10]]]
        if {[lindex $idle 0] != [lindex $idle 1] && $idle eq $writing} {
            set best $net
            set inverted [lindex $idle 1]
            break
        }
    }
    if {$best eq ""} { error "eco: no mux net follows peak bit $bit" }
    lappend peak_literals [list $best $inverted]
    puts $report [format "peak bit %2d: net %s, %s, support %d" $bit [$best getName] \
        [expr {$inverted ? "inverted" : "true"}] [llength [support $best]]]
}

# WORD 10 SELECT
# With one fit lane the packer writes word 10 when no raw word is pending and three result
# words are left.
set select [find_function_net [list $raw_pending $left_low $left_high] {!$r0 && $r1 && $r2} 3]
if {$select ne ""} {
    puts $report "word 10 select: net [[lindex $select 0] getName], [expr {[lindex $select 1] ? "inverted" : "true"}]"
    set select_literals [list $select]
} else {
    puts $report "word 10 select: no net in the base, built from the registers"
    set select_literals [list [list [[$raw_pending findITerm Q] getNet] 1] \
        [list [[$left_low findITerm Q] getNet] 0] [list [[$left_high findITerm Q] getNet] 0]]
}

# The word-10 write of a saturated window, and its bit 9 of the write data.
set saturated [and_tree [concat $peak_literals $select_literals] eco_saturated]
set saturated [true_net $saturated eco_saturated]
set data_bit [register_inst "u_packer.write_data\\\[9\\\]*"]
set old_data [[$data_bit findITerm D] getNet]
set new_data [spare_gate sg13g2_or2_1 [list $old_data $saturated] eco_write_data_9]
join_pin [$data_bit findITerm D] $new_data

# SATURATION SEEN
# Two spare flops: the first follows the write register, the second holds the flag, cleared
# by the counter clear pulse, which wins over a set at the same edge.
set written [take_spare sg13g2_sdfrbpq_1 [net_location $saturated]]
join_pin [$written findITerm D] $saturated
set written_net [[$written findITerm Q] getNet]
lappend eco_gates [list [$written getName] sg13g2_sdfrbpq_1 [$written_net getName]]

set clear_level [register_inst "u_axil_regs.clear_level*"]
set level_seen [register_inst "u_axil_clear.level_seen*"]
set clear [find_function_net [list $clear_level $level_seen] {$r0 && !$r1} 3]
if {$clear eq ""} { error "eco: no counter clear pulse in the base" }
puts $report "clear pulse: net [[lindex $clear 0] getName], [expr {[lindex $clear 1] ? "inverted" : "true"}]"

set seen [take_spare sg13g2_sdfrbpq_1 [centre [list [net_location $written_net] [net_location [lindex $clear 0]]]]]
set seen_net [[$seen findITerm Q] getNet]
set either [spare_gate sg13g2_nor2_1 [list $written_net $seen_net] eco_seen_hold [list [net_location $seen_net]]]
set keep [and_tree [list [list $either 1] [list [lindex $clear 0] [expr {![lindex $clear 1]}]]] eco_seen_next]
join_pin [$seen findITerm D] [true_net $keep eco_seen_next]
lappend eco_gates [list [$seen getName] sg13g2_sdfrbpq_1 [$seen_net getName]]

# READ DATA
# Read data bits 0, 1 and 5 take the ID change and STATUS[5]. The read address comes from
# the port buffers.
# STATUS is word 0x00C and ID word 0, so the word address bits 9:4 (byte address 11:6) and
# 1:0 (3:2) are 0 for both, and bits 3:2 (5:4) tell them apart.
set address_high {}
for {set bit 6} {$bit < 12} {incr bit} {
    lappend address_high [list [port_net "s_axil_araddr\[$bit\]"] 1]
}
set high_zero [true_net [and_tree $address_high eco_address_high] eco_address_high]
set low_zero [true_net [and_tree [list [list [port_net "s_axil_araddr\[2\]"] 1] \
    [list [port_net "s_axil_araddr\[3\]"] 1]] eco_address_low] eco_address_low]
set address_4 [port_net "s_axil_araddr\[4\]"]
set address_5 [port_net "s_axil_araddr\[5\]"]
set is_id [and_tree [list [list $high_zero 0] [list $low_zero 0] [list $address_4 1] [list $address_5 1]] eco_read_id]
set status_seen [and_tree [list [list $high_zero 0] [list $low_zero 0] [list $address_4 0] [list $address_5 0] \
    [list $seen_net 0]] eco_read_status]

# The synchronous cfg_clk reset of the read data comes from the leaf of its tree with the
# fewest loads.
set bit_5 [register_inst "u_axil_regs.s_axil_rdata\\\[5\\\]*"]
set bit_1 [register_inst "u_axil_regs.s_axil_rdata\\\[1\\\]*"]
set bit_0 [register_inst "u_axil_regs.s_axil_rdata\\\[0\\\]*"]
set reset_leaf ""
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

set status_value [and_tree [list $status_seen [list $reset_leaf 0]] eco_status_read]
set id_value [and_tree [list $is_id [list $reset_leaf 0]] eco_id_read]
foreach {flop literal} [list $bit_5 $status_value $bit_1 $id_value] {
    set old [[$flop findITerm D] getNet]
    set term [true_net $literal [$old getName]_eco_term]
    set new [spare_gate sg13g2_or2_1 [list $old $term] eco_read_data_[regsub -all {\D} [plain_name $flop] {}]]
    join_pin [$flop findITerm D] $new
}
set old [[$bit_0 findITerm D] getNet]
set not_id [expr {[lindex $is_id 1] ? [lindex $is_id 0] : [spare_gate sg13g2_inv_1 [list [lindex $is_id 0]] eco_read_id_n]}]
set new [spare_gate sg13g2_and2_1 [list $old $not_id] eco_read_data_0]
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
puts $report "nets touched: [llength $touched]"
foreach name $touched {
    puts $report "  $name"
}
close $report

# RESULT
extract_wires $platform/IHP_rcx_patterns.rules
write_spef $out_dir/6_eco.spef
save_stage 6_eco
write_verilog $out_dir/6_eco.v
source flow/reports.tcl
report_stage 6_eco
