# Privas-SCC 150 MHz grade (1920x1200 at 60 Hz, 138.2 Mpixel/s), the specification's limits for the flat block
# (revision A and B). Same outline, neighbors and chip-top wires as the 133 MHz grade, so every port keeps that
# grade's budget in ns.
kind = "block"
kit = "ihp-sg13g2"

# Planned 30,500 cells as placed; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 61000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.66
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Scan shift runs every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Functional port budgets by interface, as in the 133 MHz grade
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["fm_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["cs_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["thru_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and scan ports in the functional mode carry no delay budget
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: every port gets the ring's share of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: pixels accepted per core cycle over its last frame
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.999

# The 133 MHz grade's outline, 2,371.2 x 1,186.9 um, so that either grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
min = 2814000
max = 2815000
