kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = ["ing0_*", "ing1_*", "ing2_*", "ing3_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_ingress_bytes_per_kcycle"
min = 666.0

[[goal]]
figure = "die_area_um2"
max = 8020403.0
