source constraints/grade.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan muxes and reset bypasses off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_load 5 [all_outputs]
source constraints/derate.sdc
source constraints/hzf_part_functional.sdc
source constraints/driving_cell.sdc
