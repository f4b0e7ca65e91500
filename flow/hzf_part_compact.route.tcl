# the compact partition closes as the grade's does: repair on the routed wires to the setup margin, then leakage
# recovery
source flow/hzf_part_1250.route.tcl
