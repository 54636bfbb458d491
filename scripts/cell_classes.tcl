source flow/queries.tcl
set input $::env(CHECK_DEF)
set out_dir $::env(CLASSES_OUT)
set stage $::env(CLASSES_STAGE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set clock_ports {clk cfg_clk}
set reset_synchronizers {u_rst_sync_clk u_rst_sync_cfg}

# Classes in the order of the table, and the master patterns that put a cell in each.
# The trees are found by tracing and, with the spare cells, come before the name rules. Every standard cell must
# match a rule, so a new cell kind stops the script instead of falling into logic.
set classes {flops logic clock_gates tie_cells delay_cells clock_tree reset_tree scan_enable_tree repair_buffers antenna spare_cells}
set excluded {decap fill sram}
set name_rules {
    decap          {sg13g2_decap_*}
    fill           {sg13g2_fill_*}
    flops          {sg13g2_sdf* sg13g2_df*}
    clock_gates    {*lgcp*}
    tie_cells      {sg13g2_tie*}
    delay_cells    {sg13g2_dlygate*}
    repair_buffers {sg13g2_buf_* sg13g2_inv_*}
    antenna        {sg13g2_antennanp}
    logic          {sg13g2_and* sg13g2_nand* sg13g2_or* sg13g2_nor* sg13g2_xor* sg13g2_xnor*
                    sg13g2_a21o_* sg13g2_a21oi_* sg13g2_a221oi_* sg13g2_a22oi_* sg13g2_o21ai_*
                    sg13g2_mux2_* sg13g2_mux4_*}
}

# INPUT
if {![file readable $input]} {
    error "cell classes: missing input $input"
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
switch -- [file extension $input] {
    .v {
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach master $sram_masters {
            read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        }
        read_verilog $input
        link_design kampala_fwc
    }
    .def { read_def $input }
    .odb { read_db $input }
    default { error "cell classes: $input is neither a netlist (.v) nor a layout (.def, .odb)" }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "cell classes: no cells read from $input"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# CLOCK TREE
# Forward from the clock ports through buffers, inverters, delay cells and clock gates.
# The delay cells that balance the cfg_clk root are clock-tree cells here.
set clock_tree {}
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cell classes: clock port $port not found or not connected"
    }
    lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            dict set clock_tree $inst 1
            set next [output_net $inst]
        } elseif {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set next [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$next ne "NULL"} { lappend pending $next }
    }
}

# RESET TREE
# Forward from each synchronizer's test-mode bypass mux through buffers and inverters. The mux is
# found by its A0 pin behind the second synchronizer stage, whatever the layout named it.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc buffers_from {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                dict set found $inst 1
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

set reset_tree {}
foreach synchronizer $reset_synchronizers {
    set stage_net [find_net $synchronizer.stages\[1\]]
    if {$stage_net eq "NULL"} {
        error "cell classes: no net $synchronizer.stages\[1\] in $input"
    }
    # Repair may put buffers between the stage and the mux, so they are followed.
    set muxes {}
    set pending [list $stage_net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"} {
                lappend muxes $inst
            } elseif {[regexp {^sg13g2_buf_} $master]} {
                lappend pending [output_net $inst]
            }
        }
    }
    if {[llength $muxes] != 1} {
        error "cell classes: $synchronizer.stages\[1\] reaches [llength $muxes] mux A0 pins, expected 1"
    }
    set reset_tree [dict merge $reset_tree [buffers_from [[[lindex $muxes 0] findITerm X] getNet]]]
}

# SCAN-ENABLE TREE
# Forward from the scan_en port through buffers and inverters.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    error "cell classes: port scan_en not found or not connected"
}
set scan_enable_tree [buffers_from [$scan_port getNet]]

# CLASSES
proc class_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return [expr {$name in $::sram_masters ? "sram" : ""}]
    }
    # Spare cells carry the name that the placement gives them, used or not.
    if {[string match spare_* [$inst getName]]} { return spare_cells }
    if {[dict exists $::clock_tree $inst]} { return clock_tree }
    if {[dict exists $::reset_tree $inst]} { return reset_tree }
    if {[dict exists $::scan_enable_tree $inst]} { return scan_enable_tree }
    dict for {class patterns} $::name_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $class }
        }
    }
    return ""
}

foreach class [concat $classes $excluded] {
    dict set cells $class 0
    dict set areas $class 0.0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [class_of $inst]
    if {$class eq ""} {
        dict lappend unknown [$master getName] [$inst getName]
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr cells $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
}
if {[dict size $unknown]} {
    set names {}
    dict for {master instances} $unknown {
        lappend names "$master ([llength $instances] cells, such as [lindex $instances 0])"
    }
    error "cell classes: no class for master [join $names {, }] in $input"
}

# TABLE
set total_cells 0
set total_area 0.0
foreach class $classes {
    incr total_cells [dict get $cells $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
if {$total_cells == 0} {
    error "cell classes: no standard cells in $input"
}
file mkdir $out_dir
set table [open $out_dir/$stage.tsv.new w]
puts $table "# input [file normalize $input]"
puts $table "class\tcells\tarea_um2"
foreach class $classes {
    puts $table [format "%s\t%d\t%.3f" $class [dict get $cells $class] [dict get $areas $class]]
}
puts $table [format "total\t%d\t%.3f" $total_cells $total_area]
foreach class $excluded {
    puts $table [format "%s\t%d\t%.3f" $class [dict get $cells $class] [dict get $areas $class]]
}
close $table
file rename -force $out_dir/$stage.tsv.new $out_dir/$stage.tsv
puts [format "cell classes %s: %d cells, %.0f um2 without fill, decap and SRAMs, from %s" \
    $stage $total_cells $total_area $input]
