kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

# The partition's outline at its 57% utilization, from the cell and macro
# area of the routed partition at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 24900
