# 140 MHZ GRADE
set clk_period 7.143
source constraints/func_mode.sdc
