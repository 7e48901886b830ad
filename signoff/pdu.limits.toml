kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_2048x39 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.0425]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*", "rx4_*", "rx5_*", "rx6_*", "rx7_*"]
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = ["pl*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["s_axi_*", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 319000
