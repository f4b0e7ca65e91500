source constraints/hzf_top_compact_flow.sdc

# Synthesis only. The port registers of the intake and the credit return stand up to 70 ps ahead of the core clock's
# mean arrival, which the port budgets count from, while synthesis takes the clock as ideal. Their inputs are
# synthesized for that much less time.
set_input_delay -clock core_clk -max [expr {356 + 70}] [get_ports {chunk_in_valid chunk_in_data*}]
set_input_delay -clock core_clk -max [expr {444 + 70}] [get_ports route_out_credit]
