kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 0.53

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "die_area_um2"
max = 24700
