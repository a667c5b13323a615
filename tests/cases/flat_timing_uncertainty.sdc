set_clock_uncertainty -setup 700 [get_clocks clk_core]
