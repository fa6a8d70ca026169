# the top's constraints with half the core period taken as setup uncertainty, so that the flat setup check must fail
source flow/constraints/cfe_top.sdc
set_clock_uncertainty -setup 500 [get_clocks clk]
