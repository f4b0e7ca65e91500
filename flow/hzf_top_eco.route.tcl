source flow/hzf_top.route.tcl

# the ECO starts from the released top's routed and filled layout, and from its scan chains
set eco_start_dir build/hzf_top

# The patch's cones come from synthesis sized on estimates, and the request cone at decode lies on the top's worst
# functional path. Its repair aims 30 ps past the released top's margin, because no start cell may move or change.
set eco_rounds 3
set eco_setup_margin 30.0

# an input that the patch reads for the first time gets a port buffer like the released top's
set eco_port_buffer BUFx2_ASAP7_75t_R
