# Ouse-HRC clipped-highlight color reconstructor: specification limits
kind = "block"
kit  = "ihp-sg13g2"

# planned size about 100,000 instances as placed; ceiling at twice that
cells = 200000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name           = ["pix_clk"]
modes          = ["func"]
period_ns      = 7.843
uncertainty_ns = [0.050, 0.235]

[[timing.clock]]
name           = ["rx_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.050, 0.300]

# scan shift mode, both clocks at 25 MHz
[[timing.clock]]
name           = ["pix_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.050, 0.235]

[[timing.clock]]
name           = ["rx_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.050, 0.300]

# drive and load at every port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 15

# ingress stream on rx_clk
[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 4.0]

# egress stream on pix_clk
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 3.9]

# tester access during shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# four pixels per pix_clk cycle, from the bench line 'FIGURE pixels_per_cycle'
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 4.0

# outline frozen at base RTL freeze: 3096.58 x 1935.36 um, 1.6:1, under 7 mm2
[[goal]]
figure = "die_area_um2"
max    = 5993000.0
