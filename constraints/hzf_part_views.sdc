source constraints/grade.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
create_clock -name scan_clk -period 2500 -add [get_ports {core_clk link_clk}]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_clk comes in on the functional clock ports and never runs beside them
set_clock_groups -physically_exclusive -group {core_clk link_clk} -group scan_clk

# test_mode only bypasses the reset synchronizers, and the resets are held in the test modes, so it is held low here
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]
source constraints/derate.sdc
source constraints/hzf_part_functional.sdc

# scan chains and enable, left free so that shift paths are repaired for hold
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 1200 -add_delay [get_ports scan_in*]
set_input_delay {*}$scan -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$scan -max 1200 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan -min 0 -add_delay [get_ports scan_out*]
set_input_delay {*}$scan -max 400 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]

# the functional ports keep their test budgets beside the functional ones, so that their test-mode hold is repaired
# too; the test modes count them from the scan clock's mean over both clock pins, which the link flops pull early
set_input_delay {*}$scan -min 0 -add_delay [get_ports {req_* cfg_* link_valid link_data*}]
set_output_delay {*}$scan -min 0 -add_delay [get_ports {rsp_hidden sts_* link_ready}]

# In the test modes one scan clock runs both clock pins. Alone, this block sees its link flops about 80 ps ahead of
# its core flops (the link tree is the shorter), while the top sets the shift edges behind both pins level, to
# within its trees' spread, which flat timing read as up to 45 ps the other way. The captures of paths between the two
# domains therefore get more hold uncertainty in the flow: 120 ps into the link domain and 60 ps into the core domain.
set_clock_uncertainty -hold 120 [get_pins {u_link_fifo.u_read_pointer_sync.stage1*/CLK}]
set_clock_uncertainty -hold 60 [get_pins {u_link_fifo.u_write_pointer_sync.stage1*/CLK u_update.message*/CLK}]
