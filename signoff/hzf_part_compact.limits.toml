kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.48

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# the compact derivative's outline: 65% utilization of the core on release 1.2's routed cell area (2,945 um2) and the
# eight macros (2,247 um2), with the die's edge margin, rounded to the row and site grid
[[goal]]
figure = "die_area_um2"
max = 8500
