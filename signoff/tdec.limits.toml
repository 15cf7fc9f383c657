# Procyon-TDEC trellis decoder: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 7.299

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "in_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fb_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_channel_msps"
min = 10.76

# Outline at RTL freeze: cells and macros of the frozen design at 53 % of the
# core, 1.6:1, with the die margin of the present floorplan
[[goal]]
figure = "die_area_um2"
max = 5380000
