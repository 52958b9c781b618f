# 1.5 ns of source latency ahead of the clk_core pin takes a tree of about 4.2 ns past 5.1 ns
set_clock_latency -source 1.5 [get_clocks clk_core]
