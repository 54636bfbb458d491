source flow/setup.tcl
load_design $out_dir/1_floorplan.odb
set block [ord::get_db_block]

# FIRST PLACEMENT
# Buffers from synthesis were sized without places. The layout builds its own trees.
# The pins stand fixed from the floorplan, so the placer may weigh routes from the start.
remove_buffers
source flow/tie_cells.tcl
set tied_pins [detach_tied_pins]
global_placement -density $place_density -routability_driven
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIES AND BUFFER TREES
# Both are built on the first placement, and the second one places their cells.
share_tie_cells $tied_pins
set_dont_touch $spare_gate_names
source flow/buffer_trees.tcl
global_connect

# TIMING-DRIVEN PLACEMENT
# Units spread over both sides of the upper waveform row when only wire length counts,
# and their nets then crowd its two passages, so the placer also looks at routes.
global_placement -density $place_density -timing_driven -routability_driven -incremental
foreach inst [$block getInsts] {
    if {[string match reset*_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement

# PORTS AND ELECTRICAL REPAIR
run_hook before_port_buffers
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# LEGAL PLACEMENT
gather_through_bus_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 2_place
write_verilog $out_dir/2_place.v
source flow/reports.tcl
report_stage 2_place
