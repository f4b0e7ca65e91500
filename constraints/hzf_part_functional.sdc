source /opt/signoff/sdc.tcl
source constraints/grade.sdc

# request, verdict and configuration
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max $part_request_budget [get_ports req_*]
set_input_delay {*}$core -min 0 [get_ports req_*]
set_input_delay {*}$core -max $part_config_budget [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_input_delay {*}$core -max $part_reset_budget [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_output_delay {*}$core -max $part_verdict_budget [get_ports {rsp_hidden sts_*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_hidden sts_*}]

# scan ports carry nothing in this mode, but are timed with the top's test budget so that no endpoint is left open
set_input_delay {*}$core -max $part_scan_func_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $part_scan_func_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# link, from and to the top's port registers
# The top clocks those registers level with this block's flops, within the balance tolerance of its clock tree
# stage, so a message can arrive up to 20 ps before the mean edge. The look-ahead ready passes through from link_valid.
set link [at_mean_arrival link_clk]
set_input_delay {*}$link -max 300 [get_ports {link_valid link_data*}]
set_input_delay {*}$link -min -20 [get_ports {link_valid link_data*}]
set_output_delay {*}$link -max 300 [get_ports link_ready]
set_output_delay {*}$link -min 0 [get_ports link_ready]

# raw link reset, bounded to one core period into both reset synchronizers
set_input_delay -clock link_clk 0 [get_ports link_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# fifo words, write pointer and link reset into the core domain, bounded to one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# read pointer and core reset into the link domain, bounded to one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
