create_clock -name scan_clk -period 2500 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: clock muxes on scan_clk, chains on, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the two scan-enable registers hold the shift value for the whole shift, and the chain muxes and the macro enables'
# hold-off take it from their outputs, so the constant is set there as well
set_case_analysis 0 [get_pins u_scan_enable_*/QN]

# the tester holds the functional clocks low and keeps every reset released
set_case_analysis 0 [get_ports {core_clk axi_clk link*_clk}]
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n link*_rst_n}]

set_load 5 [all_outputs]
source constraints/derate.sdc
source constraints/hzf_top_test.sdc
source constraints/driving_cell.sdc
