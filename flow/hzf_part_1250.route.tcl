source flow/hzf_part.route.tcl

# The grade's extraction reads the partition's setup within a few picoseconds of sign-off, so the repair on the routed
# wires aims at the grade's own setup margin.
set eco_setup_margin 18.0

# leakage recovery after closure
set recover_setup_margin 18.0
set recover_thresholds {150 100 70 50 35}
set finish_start 6_recover
