kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline no larger than release 2.x's: 2.0 RTL freeze, 2076.96 x 391.86 um at 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 813900

# Power recovery: sustained workload at 8.0 ns, a fifth below release 2.1's 14.96 mW.
[[goal]]
figure = "power_mw"
max = 12.0
