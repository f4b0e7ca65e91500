kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.92

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossing and reset bounds within one core period, so that a Gray pointer's bits land within one of its own updates
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["link*_clk"]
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

[[timing.port]]
name = ["chunk_in_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["route_out_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["link*_valid", "link*_data", "link*_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_chunk_rate_pct"
min = 100

[[goal]]
figure = "bench_update_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 11

# the 1.125 GHz grade's outline, so that the 1.25 GHz grade is a drop-in on the I/O die
[[goal]]
figure = "die_area_um2"
max = 57600
