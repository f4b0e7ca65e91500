source constraints/grade.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
foreach die {0 1 2 3} {
    create_clock -name link${die}_clk -period 1000 [get_ports link${die}_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: clock muxes on the functional clocks, scan muxes and reset bypasses off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the scan-enable registers sample scan_en, which is 0 here, and core_clk runs through the core reset, so their
# inverted outputs are 1 from the first core edge on and every scan mux takes its functional input
set_case_analysis 1 [get_pins u_scan_enable_*/QN]

# the tester clock is held low while the block runs on its own clocks
set_case_analysis 0 [get_ports scan_clk]

set_load 5 [all_outputs]
source constraints/derate.sdc
source constraints/hzf_top_functional.sdc
source constraints/driving_cell.sdc
