kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["clk_core", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["sym_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["phs_*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_cycles_per_chip"
max = 4.0

# die outline: four partitions, spine and channels, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5820000
