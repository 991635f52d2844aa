kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: 1064.64 x 1065.96 um, from 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1134900
