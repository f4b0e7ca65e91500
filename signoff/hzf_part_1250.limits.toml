kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.48

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# crossing and reset bounds within one core period, so that a Gray pointer's bits land within one of its own updates
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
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

# the 1.125 GHz grade's outline, so that both grades share the top's floorplan
[[goal]]
figure = "die_area_um2"
max = 10100
