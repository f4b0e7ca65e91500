source constraints/grade.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode only bypasses the reset synchronizers, and the resets are held in the test modes, so it is held low here
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]
source constraints/derate.sdc
source constraints/hzf_part_functional.sdc

# scan_en is left free with a delay on each clock, so that the view keeps its arcs to both clock pins and the top
# times its scan-enable registers into the partition at the scan clock that reaches those pins in test mode
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$link -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$link -min 0 -add_delay [get_ports scan_en]
