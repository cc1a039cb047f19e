kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 14.598
uncertainty_ns = [0.05, 0.438]

[[timing.clock]]
name = "conv_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drive_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "probe_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[goal]]
figure = "bench_frame_cycles"
max = 256

[[goal]]
figure = "die_area_um2"
max = 6045000

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
