lassign $argv out_dir
set sources [lrange $argv 1 end]
set_thread_count 8
file mkdir $out_dir

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come ahead of the SRAMs.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# CELL CHOICE
# Every register maps to dfrbp_1, the only plain flop with a scan twin of the same
# pins that the layout swaps in. Clock gates come from the RTL alone.
set_dont_use {
    sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}

# REGISTERS
# Registers keep their names and values so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RESET SYNCHRONIZERS
# The test-mode bypass mux stays a cell of its own. Merged into the logic behind it, the
# raw reset would reach functional registers by a path that case analysis cannot cut.
set_keep_hierarchy fwc_reset_sync

# DESIGN
read_rtl -top kampala_fwc {*}$sources
read_sdc -read_dir /opt/signoff constraints/func_160.sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat $out_dir/kampala_fwc.v
write_register_record -flat $out_dir/registers.tsv

# SIZE
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set flops 0
foreach cell [get_cells *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq ""} continue
    incr cells
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    }
    if {[string match sg13g2_dfrbp* [get_property $cell ref_name]]} { incr flops }
}
set report [open $out_dir/size.txt w]
puts $report [format "cells %d" $cells]
puts $report [format "cells_without_buffers %d" [expr {$cells - $buffers}]]
puts $report [format "flops %d" $flops]
puts $report [format "area_um2 %.1f" $area]
puts $report [format "area_without_buffers_um2 %.1f" [expr {$area - $buffer_area}]]
close $report
