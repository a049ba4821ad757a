# Ludlow-DST decode engine partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
# 3% in all, shared with the chip's 2%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.072
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.33]

# outline at RTL freeze, 1,000 x 1,060 um
[[goal]]
figure = "die_area_um2"
max = 1060000
