kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.2609]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_slot_cycles"
max = 45

[[goal]]
figure = "bench_stub_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 1.78e6
