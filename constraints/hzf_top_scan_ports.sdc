# chains of partitions 1 and 3 and top chains 3 to 5 belong to group b
set scan_in_a {}
set scan_out_a {}
foreach bit {0 1 2 3 4 5 6 7 16 17 18 19 20 21 22 23 32 33 34} {
    lappend scan_in_a "scan_in\[$bit\]"
    lappend scan_out_a "scan_out\[$bit\]"
}
set scan_in_b {}
set scan_out_b {}
foreach bit {8 9 10 11 12 13 14 15 24 25 26 27 28 29 30 31 35 36 37} {
    lappend scan_in_b "scan_in\[$bit\]"
    lappend scan_out_b "scan_out\[$bit\]"
}

# the other ports follow the group of the logic behind them
set test_inputs_a {chunk_in_valid chunk_in_data* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready link0_valid link0_data* link2_valid link2_data*}
set test_outputs_a {chunk_in_ready s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid link0_ready link2_ready}
set test_inputs_b {route_out_credit link1_valid link1_data* link3_valid link3_data*}
set test_outputs_b {route_out_valid route_out_data* route_out_up link1_ready link3_ready}
