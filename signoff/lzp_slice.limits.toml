kind = "block"
kit = "asap7"
cells = 108000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "cand*"
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "tok*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[goal]]
figure = "bench_positions_per_cycle"
min = 4.0

# the L outline's 2:1 bounding box that the 53% starting utilization gives (270 x 135 um)
[[goal]]
figure = "die_area_um2"
max = 36450
