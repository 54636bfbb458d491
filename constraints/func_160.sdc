# 160 MHZ GRADE
set clk_period 6.25
source constraints/func_mode.sdc
