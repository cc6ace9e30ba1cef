# Bad top constraints with 700 ps of setup uncertainty on core_clk

source constraints/afwd_top.func.sdc
set_clock_uncertainty -setup 700 [get_clocks core_clk]
