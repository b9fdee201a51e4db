kind = "block"
kit = "ihp-sg13g2"
cells = 84000
related_clocks = [["clk", "s_axi_aclk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.2609]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2496]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 17.3912
uncertainty_ns = [0.05, 0.5218]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "stub_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_dropped"
max = 0

[[goal]]
figure = "die_area_um2"
max = 1.385e7
