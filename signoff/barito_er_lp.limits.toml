kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "in*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "link*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "time_sync"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_link_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "bench_bist_cycles"
max = 19999

[[goal]]
figure = "bench_late_forwarded"
max = 0

# Outline no larger than release 2.x's: 2.0 RTL freeze, 2511.84 x 1674.54 um at 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 4206200

# Power recovery: the assembly (top with its four partitions) on the sustained workload at 8.0 ns, a
# fifth below release 2.1's 73.3 mW.
[[goal]]
figure = "power_mw"
max = 58.6
