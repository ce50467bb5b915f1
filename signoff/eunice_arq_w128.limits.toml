kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.533

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.533
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.256]

[[timing.port]]
name = ["igr_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ack*", "sts*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_resend_permille"
min = 125

[[goal]]
figure = "bench_latency_cycles"
max = 8


# outline fixed at the derivative's RTL freeze: die 2,631.84 x 1,644.30 um
[[goal]]
figure = "die_area_um2"
max = 4327535
