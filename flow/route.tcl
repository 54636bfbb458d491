source flow/setup.tcl
load_design $out_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Metal2 is crowded by pin access, so it gives up the most capacity.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/4_route.congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
gather_through_bus_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $out_dir/4_route.drc.rpt

check_placement -verbose

save_stage 4_route
source flow/reports.tcl
report_stage 4_route
