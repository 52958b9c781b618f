# late cell delays tripled, as on a far slower corner, so the tree exceeds 5.1 ns
set_timing_derate -late -cell_delay 3.0
