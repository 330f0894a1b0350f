# Bauru-AQE sign-off limits, frames up to 2048x1152 at 1.5 GHz

kind = "block"
kit = "asap7"
cells = 84000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis (estimates at 1.41 GHz, scaled by 1.5 / 1.41 and rounded up)
# The 256x256 has the 256x128's depth and twice its width, so twice its 3.5 mW
[power]
macro_mw.fakeram_256x128 = 3.73
macro_mw.fakeram7_64x28 = 0.64
macro_mw.fakeram7_256x256 = 7.45

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Clock ports
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Pixel ports, beside the DMA
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Offset stream, to rate control across the die
[[timing.port]]
name = ["qp_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Test and reset ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput at four columns a cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 15.84

# Pixel rate at 1.5 GHz
[[goal]]
figure = "pixels_per_ns"
value = "bench_pixels_per_cycle / period_ns"
min = 23.76

# Last group to first offset
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 25
