# FLOORPLAN
# The outline is derived in doc/floorplan.rst for 53% utilization at 1.6:1.
set target_utilization 0.53       ;# cells after scan swap and ties, plus SRAMs, over the core
set aspect_ratio 1.6              ;# width over height
set site_width 0.48
set row_height 3.78
set core_rows 335                 ;# 1266.30 um
set core_sites 4231               ;# 2030.88 um
set core_margin_x 15.84           ;# 33 sites, for a die of 1.6:1
set core_margin_y 11.34           ;# 3 rows
set macro_halo 20.0
set corridor_rows 14              ;# 52.92 um for the through bus
set corridor_window 260.0         ;# width of each through-bus register group
set wave_channel 160.0
set wave_gap 40.0
set wave_passage 80.0              ;# gap in the upper row, for the channel's nets north
set fifo_channel 120.0

# POWER GRID
set rail_width 0.44
set strap_top_width 4.0
set strap_top_pitch 100.8
set sram_strap_width 1.6
set sram_strap_pitch 10.08
set sram_grid_halo 2.0

# ROUTING LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# PLACEMENT
set place_density 0.62
set scan_chains_clk 7
set scan_band 40.0                ;# height of one serpentine band of a chain

# TIES AND RESET TREES
# Beyond a tie diameter of 90 um the tie count falls by under 5% (doc/floorplan.rst), while
# the wire grows with the diameter. Eight loads and 360 um of wire come to about 100 fF.
# A reset leaf of eight loads within 150 um is about 120 fF, which sg13g2_buf_4 drives with
# a 0.2 ns slew at the slow corner. scan_en is held in every timed mode, so its leaves of
# eight loads within 90 um take sg13g2_buf_1, at about 0.5 ns against the 2.5 ns limit.
set tie_fanout 8
set tie_cluster_diameter 90
set tree_fanout 8
set reset_leaf_diameter 150
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# by level from the loads
# The layout's crosstalk estimate flagged a lone trunk wire from 700 um between driver and
# load on (0.62 of the supply), and passed 600 um with sg13g2_buf_8 or buf_16. Every load
# of both reset trees, leaves included, stays within 400 um of its driver, measured along
# the route around the SRAM rows: a straight 318 um trunk net ran 1,170 um round a row.
set reset_trunk_reach 400
set scan_enable_leaf_diameter 90
set scan_enable_tree_cells {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SPARE CELLS
# A spare X1 gate drives about 280 um of wire within 5% of the 6.25 ns period at the slow
# corner (doc/floorplan.rst), so every free point must lie that close to a cluster. A square
# grid of 260 um leaves each point within 260 um of its tile's centre. Each cluster fills
# two rows.
set spare_pitch 260.0
set spare_reach 280.0
set spare_cluster_rows 2
set spare_mix {
    sg13g2_sdfrbpq_1 1
    sg13g2_mux2_1 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_xor2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_nand2_1 3
    sg13g2_nor2_1 3
    sg13g2_buf_8 1
    sg13g2_buf_2 1
    sg13g2_inv_4 1
    sg13g2_inv_1 2
    sg13g2_tiehi 1
    sg13g2_tielo 1
}

# CLOCK TREE AND REPAIR
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_window_leaf sg13g2_buf_8  ;# leaf buffer of each through-bus cluster
# A clock gate of more than gate_clone_limit registers is split into copies of at most
# gate_clone_size registers (flow/gate_clones.tcl): on release 2.1's layout, gates of up to
# 162 registers had three buffer levels below them and gates of 321 and more had four.
set gate_clone_limit 200
set gate_clone_size 160
set clock_balance_tolerance 0.025  ;# ns between the mean latencies of clk and cfg_clk, half the limit
# Sign-off's extraction adds more to the long clk tree than to cfg_clk: after a balance within
# 7 ps on the estimate, run 25 ended 83 ps apart at slow (run 22: 48 ps from 4 ps). cfg_clk is
# therefore balanced this much later than clk on the estimate.
set clock_balance_offset 0.060
set clock_balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_balance_max_cells 8
# Sign-off extracts 12% more capacitance than the layout's estimate at the slow corner.
# The slew margin is a transition limit in constraints/layout.sdc instead, because repair
# takes this margin off the fanout limit too and split every net of seven or eight loads.
set slew_margin 0
set cap_margin 20
set setup_margin 0.05
set hold_margin 0.05

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
