kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = ["cor_*"]
modes = ["func"]
output_ns = [-0.3, 3.4]

[[timing.port]]
name = ["s_axi_*", "temp_bin*"]
modes = ["func"]
input_ns = [1.0, 7.5]
output_ns = [-1.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_msps"
min = 533

# Outline at RTL freeze: 2:1 die at 53% starting utilization, 2,479.68 x 1,239.84 um
[[goal]]
figure = "die_area_um2"
min = 3040000
max = 3100000
