# a setup margin of 5 ns leaves no 7.5 ns path with positive slack
set_clock_uncertainty -setup 5.0 [get_clocks clk_core]
