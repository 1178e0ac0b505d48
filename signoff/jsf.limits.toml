# Revelstoke-JSF sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.25]

# Scan shift at 50 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Pixel links: upscaler abuts the west edge, panel timing block is across a channel on the east
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Every other port, and every port in shift mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_cycles_per_line"
max = 960

[[goal]]
figure = "bench_latency_cycles"
max = 30

# Outline at RTL freeze: die 2,348.64 x 1,477.98 um (1.59:1) at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3471300
