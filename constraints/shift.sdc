# CLOCKS
# The tester drives both clock ports at 25 MHz and in phase while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

# TEST CONTROLS
# Shift holds the scan enable and the reset bypass for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# RESETS
# The tester holds both resets inactive during shift. In test mode they bypass the
# synchronizers and would otherwise reach every register under the functional bound.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

source constraints/common.sdc
