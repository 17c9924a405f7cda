kind = "block"
kit = "asap7"
cells = 36600

[timing]
max_delay_ns = 0.937

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 7320.0
