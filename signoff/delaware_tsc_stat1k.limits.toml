kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The statistics-memory derivative of the compact 150 MHz grade: clk_core
# 150 MHz, clk_cfg the same generator divided by two
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 13.332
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
min = 600

# Power on the workload, no more than the 150 MHz grade's
[[goal]]
figure = "power_mw"
max = 60.0

# Outline: 2:1 die at 65% starting utilization or more with one 1024 x 64
# statistics memory in place of four 256 x 64 banks; the compact derivative
# takes 2,486,762 um2 with the four banks
[[goal]]
figure = "die_area_um2"
max = 2360000
