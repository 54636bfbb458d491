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

# CROSSING HOLD MARGIN
# Hold repair pads the clk to cfg_clk crossings by 0.15 ns more than other paths, which
# keeps the late side of the chip's cfg_clk pin window at least 0.180 ns wide. With 0.10 ns
# the window of release 3.0's first layout closed to 0.164 ns at the fast corner. The
# crossings have over 3.8 ns of setup slack.
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks cfg_clk]
