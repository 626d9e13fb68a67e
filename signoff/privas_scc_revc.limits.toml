# Privas-SCC revision C, the specification's limits for the flat block on its smaller outline
kind = "block"
kit = "ihp-sg13g2"

# Planned 33,000 cells as placed with palette mode; the ceiling is twice that, since synthesis settings alone move the
# count by half
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.52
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

# Functional port budgets by interface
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

# Outline of the next spin: about 2:1, at most 2.65 mm2 of die (about 6% under the base), with the synthesized
# netlist near 60% utilization
[[goal]]
figure = "die_area_um2"
max = 2650000
