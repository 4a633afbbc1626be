kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "test_clk"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# The partition's outline, fixed at RTL freeze: 802.16 um x 1052.84 um,
# the rectangle at the specification's starting utilization.
[[goal]]
figure = "die_area_um2"
max = 844600
