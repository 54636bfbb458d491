# CLOCKS
# The grade's file sets clk_period. cfg_clk runs at half the rate, derived from clk and
# aligned with it at the pins.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $clk_period}] [get_ports cfg_clk]

# TEST CONTROLS
# Scan and the reset bypass are idle in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
