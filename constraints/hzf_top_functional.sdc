source /opt/signoff/sdc.tcl
source constraints/grade.sdc

# chunk intake
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 356 [get_ports {chunk_in_valid chunk_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {chunk_in_valid chunk_in_data*}]
set_output_delay {*}$core -max 356 [get_ports chunk_in_ready]
set_output_delay {*}$core -min 0 [get_ports chunk_in_ready]

# routed chunks
set_input_delay {*}$core -max 444 [get_ports route_out_credit]
set_input_delay {*}$core -min 0 [get_ports route_out_credit]
set_output_delay {*}$core -max 444 [get_ports {route_out_valid route_out_data* route_out_up}]
set_output_delay {*}$core -min 0 [get_ports {route_out_valid route_out_data* route_out_up}]

# scan ports carry nothing in this mode, but are timed with the test budget so that no endpoint is left open
set_input_delay {*}$core -max $scan_func_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_func_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# register slave
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# die links
foreach die {0 1 2 3} {
    set link [at_mean_arrival link${die}_clk]
    set_input_delay {*}$link -max 450 [get_ports "link${die}_valid link${die}_data*"]
    set_input_delay {*}$link -min 0 [get_ports "link${die}_valid link${die}_data*"]
    set_output_delay {*}$link -max 450 [get_ports link${die}_ready]
    set_output_delay {*}$link -min 0 [get_ports link${die}_ready]
}

# raw resets, bounded to one core period into their synchronizers
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
foreach die {0 1 2 3} {
    set_input_delay -clock link${die}_clk 0 [get_ports link${die}_rst_n]
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n link*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n link*_rst_n}]

# axi_rst_n also masks s_axi_bvalid and s_axi_rvalid with no register between. Its fall may drop them at any time,
# as AXI allows of a reset. Its rise changes neither, because both response registers are clear from the third axi
# edge of a reset of the minimum length until the first response after it.
set_false_path -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# synchronized core reset into each partition's link-domain synchronizer, bounded to one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link*_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link*_clk]

# The scan hops out of the chain pieces of the link port registers cross into core_clk and axi_clk, and carry nothing
# while scan_en is 0. They are bounded alike.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks link*_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks link*_clk] -to [get_clocks {core_clk axi_clk}]
