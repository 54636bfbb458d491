# CLOCKS
# The layout is built against the 160 MHz grade and timed again at 140 MHz by sign-off.
set clk_period 6.25
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $clk_period}] [get_ports cfg_clk]

# TEST CONTROLS
# The layout leaves scan_en free so that the chains are timed at the functional clocks
# and get hold repair. Sign-off holds it in each mode.
set_case_analysis 0 [get_ports test_mode]

# TRANSITION MARGIN
# 20% inside the cells' 2.5 ns limit, for the heavier extracted wires of sign-off.
set_max_transition 2.0 [current_design]

source constraints/common.sdc
