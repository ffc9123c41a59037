# Kaolinite-CPMSYNC sign-off limits
kind = "block"
kit = "ihp-sg13g2"

# twice the planned size: trial synthesis at three lanes put it at about 100,000 cells
cells = 200000

[limits]
ir_drop_pct = 3

# clk, 140 MHz functional and 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# clock port, driven by the chip's tree
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# west edge, down-converter and its NCO
[[timing.port]]
name = ["rx_*", "nco_*"]
modes = ["func"]
input_ns = [0.0, 4.64]
output_ns = [0.0, 4.64]
driver = "sg13g2_buf_4"
load_ff = 20.0

# east edge, trellis detector
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# south edge, reset and scan
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

# any other port takes the tightest edge budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.64]
output_ns = [0.0, 4.64]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan shift, half the period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one sample per cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# loop latency bound
[[goal]]
figure = "bench_loop_latency_cycles"
max = 32

# outline frozen at RTL freeze: die 2,288.64 x 1,538.46 um, 47% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3520000
max = 3522000
