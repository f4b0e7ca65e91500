source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

source constraints/hzf_top_scan_ports.sdc

# group a ports, rising edge
set inputs_a [get_ports [concat $scan_in_a $test_inputs_a]]
set outputs_a [get_ports [concat $scan_out_a $test_outputs_a]]
set_input_delay {*}$scan -max 1000 $inputs_a
set_input_delay {*}$scan -min 0 $inputs_a
set_output_delay {*}$scan -max 1000 $outputs_a
set_output_delay {*}$scan -min 0 $outputs_a

# group b ports, falling edge, so that the tester drives and strobes them half a period after group a
set inputs_b [get_ports [concat $scan_in_b $test_inputs_b]]
set outputs_b [get_ports [concat $scan_out_b $test_outputs_b]]
set_input_delay {*}$scan -clock_fall -max 1000 $inputs_b
set_input_delay {*}$scan -clock_fall -min 0 $inputs_b
set_output_delay {*}$scan -clock_fall -max 1000 $outputs_b
set_output_delay {*}$scan -clock_fall -min 0 $outputs_b
