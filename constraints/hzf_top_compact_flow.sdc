# the compact derivative's top at 1.125 GHz: port budgets against sign-off's reference register at each corner, as
# in the 1.25 GHz grade's flow
source constraints/hzf_top_1250_port_reference.sdc
port_reference::begin
source constraints/hzf_top_flow.sdc
port_reference::end
