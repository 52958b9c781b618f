kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# partition outline at 52% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1290000
