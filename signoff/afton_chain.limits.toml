kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.3

[[timing.clock]]
name = "clk_canceller"
modes = ["func"]
period_ns = 7.326
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_histogram"
modes = ["func"]
period_ns = 7.326
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_canceller"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_histogram"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "die_area_um2"
max = 935000
