kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0
max_slew_ns = 0.9

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["sensor_clk"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["sensor_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[goal]]
figure = "bench_block_cycles"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline frozen at RTL freeze: 2,512.80 x 1,678.32 um (3:2), 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4217000
max = 4217600
