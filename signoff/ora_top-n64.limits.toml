# Occupancy imager and rearrangement assigner at assignment size 64, sign-off limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells, twice the estimate of 44,000 at assignment size 64
cells = 88000

[limits]
ir_drop_pct = 3.0

# Signals on Metal1 to Metal5, block grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks, setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.0909
uncertainty_ns = [0.05, 0.2727]

[[timing.clock]]
name = ["clk_cam"]
modes = ["func"]
period_ns = 11.7647
uncertainty_ns = [0.05, 0.3529]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift, every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode, as a share of each port's clock
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["mv_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Scan ports in every mode, all other ports in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Worst full 64x64 solve, and pixel intake with the camera at the core rate
[[goal]]
figure = "bench_max_solve_cycles"
max = 36000

[[goal]]
figure = "bench_min_ingest_pixels_per_cycle"
min = 3.99

# Outline fixed before the first route: 2,326.00 x 1,661.38 um die, 1.4:1, for 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3864370
