source constraints/grade_1250.sdc

# port budgets against sign-off's reference register at each corner
source constraints/hzf_top_1250_port_reference.sdc
port_reference::begin
source constraints/hzf_top_flow.sdc
port_reference::end
