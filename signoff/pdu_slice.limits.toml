kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.0425]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[goal]]
figure = "die_area_um2"
max = 19850
