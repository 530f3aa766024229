# Oropesa-TMU top level: limits from the specification

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the 16,000-cell estimate as a ceiling
cells = 32000

[limits]
# Static drop share of the top; each slice takes the other 1.0 of 3%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
# Longest bound on a crossing or an asynchronous input: one sampler period
max_delay_ns = 0.888

# Sampler clock, functional mode
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# Shader clock, functional mode
[[timing.clock]]
name = ["clk_shd"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Shader channel
[[timing.port]]
name = ["shd_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# L2 request and fill ports
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# Every other port and mode, with the drive and load of every port
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAM power assumed by the specification, in mW per instance
[power.macro_mw]
fakeram7_64x256 = 1.8
fakeregfile_64x64 = 0.8

# Sustained one-line hits: quads returned per 100 shader cycles
[[goal]]
figure = "bench_quad_throughput_pct"
min = 99.0
