source flow/setup.tcl
load_design $out_dir/2_place.odb

# CLOCK TREE
# The kit's Liberty limits fanout to eight, on clocks too, so the leaves are clustered by eight.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which is known only behind the tree, so
# the constraints are read again.
set ::clock_tree_built 1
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
