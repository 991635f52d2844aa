kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 14.4
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["row*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_stream_records_per_cycle"
min = 1.9

# Outline at RTL freeze: 4487.04 x 1338.12 um, four partitions with 35 um channels and the top's band and strip
[[goal]]
figure = "die_area_um2"
max = 6004200
