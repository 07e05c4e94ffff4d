kind = "block"
kit = "ihp-sg13g2"
cells = 95000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_chn"
modes = ["func"]
period_ns = 10.416
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_msym_per_s"
min = 47.5

[[goal]]
figure = "die_area_um2"
max = 11900000
