source flow/hzf_top_1250.route.tcl

# the ECO starts from release 2.1's routed and filled layout, and from its scan chains
set eco_start_dir build/hzf_top_1250

# the patch's cones are repaired to the grade's own setup aim, since no start cell may move or change
set eco_rounds 3

# an input that the patch reads for the first time gets a port buffer like the released top's
set eco_port_buffer BUFx2_ASAP7_75t_R

# the final views come from the ECO's database, since no recovery follows it
set finish_start 6_eco
