source constraints/grade.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
foreach die {0 1 2 3} {
    create_clock -name link${die}_clk -period 1000 [get_ports link${die}_clk]
}
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is left free, so the clock muxes pass both kinds of clock, which never run together
set_clock_groups -logically_exclusive -group {core_clk axi_clk link0_clk link1_clk link2_clk link3_clk} -group scan_clk

set_load 5 [all_outputs]
source constraints/derate.sdc
source constraints/hzf_top_functional.sdc

# scan chains and enable, left free so that shift paths are repaired for hold
set scan [at_mean_arrival scan_clk]
source constraints/hzf_top_scan_ports.sdc
set_input_delay {*}$scan -max 1000 -add_delay [get_ports $scan_in_a]
set_input_delay {*}$scan -min 0 -add_delay [get_ports $scan_in_a]
set_output_delay {*}$scan -max 1000 -add_delay [get_ports $scan_out_a]
set_output_delay {*}$scan -min 0 -add_delay [get_ports $scan_out_a]
set_input_delay {*}$scan -clock_fall -max 1000 -add_delay [get_ports $scan_in_b]
set_input_delay {*}$scan -clock_fall -min 0 -add_delay [get_ports $scan_in_b]
set_output_delay {*}$scan -clock_fall -max 1000 -add_delay [get_ports $scan_out_b]
set_output_delay {*}$scan -clock_fall -min 0 -add_delay [get_ports $scan_out_b]
set_input_delay {*}$scan -max 1000 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]

# the functional ports keep their test budgets beside the functional ones, so that their test-mode hold is repaired too
set_input_delay {*}$scan -min 0 -add_delay [get_ports $test_inputs_a]
set_output_delay {*}$scan -min 0 -add_delay [get_ports $test_outputs_a]
set_input_delay {*}$scan -clock_fall -min 0 -add_delay [get_ports $test_inputs_b]
set_output_delay {*}$scan -clock_fall -min 0 -add_delay [get_ports $test_outputs_b]

# the scan-enable registers sample scan_en, which is 0 whenever core_clk runs, so nothing they launch at core_clk
# ever changes; their scan_clk paths stay timed for setup and hold
set_false_path -from [get_clocks core_clk] -through [get_pins u_scan_enable_*/QN]

# a raw reset reaches an output through its synchronizer's test_mode bypass, which is free here; the bypass is off in
# the functional mode, and the tester holds every reset released in the test modes, so these paths never switch; the
# mask of the AXI valids by axi_rst_n has its own reason in the functional constraints
set_false_path -from [get_ports {core_rst_n axi_rst_n link*_rst_n}] -to [all_outputs]

source constraints/driving_cell.sdc
