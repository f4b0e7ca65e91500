source flow/hzf_part.route.tcl

# The grade's extraction reads the partition's setup within a few picoseconds of sign-off, so the repair on the routed
# wires aims at the grade's own setup margin.
set eco_setup_margin 18.0

# leakage recovery after closure
set recover_setup_margin 18.0
set recover_thresholds {150 100 70 50 35}
set finish_start 6_recover

# Hold repair leaves the ends that meet its margin as they are. Padding them gave 233 of the routed repair's 248 hold
# cells in release 2.0, where 7 ends were under the margin, and 111 of the clock tree stage's 1,065.
set hold_pad_met_ends 0
