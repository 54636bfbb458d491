# CLOCKS
create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name cfg_clk -period 14.286 [get_ports cfg_clk]

# TEST CONTROLS
# Scan and the reset bypass are idle in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
