# the compact partition closes as the grade's does: repair on the routed wires to the setup margin, then leakage
# recovery
source flow/hzf_part_1250.route.tcl

# The routed stages read their constraints once the wires are known, so that the port reference register is chosen
# on them. The global route reads them first as well, because the router finds the clock nets by the clocks.
set constraints_after_wires 1
set constraints_before_route 1

# hold repair
# Hold is repaired to the sign-off margin of 5 ps with 3.0 ps more for the worst end inside the partition that flat
# timing reads below the block alone (run record "Causes of the compact partition's hold cells and power") and 0.7 ps
# for sign-off's reading below the flow on attempt A1 (run record "Compact partition of release 3.1").
set hold_margin 9.0
set eco_hold_margin $hold_margin

# routed extraction
# Sign-off gives the partition's small nets less capacitance than the scaled routed extraction and its long nets more:
# 0.90 under 0.35 fF, 1.02 from 2.8 to 5.6 fF and 1.05 above 11 fF, on the routed partition of attempt A1 (run record
# "Compact partition of release 3.1"). Without the table the flow read the read slots into the region test up to
# 14.6 ps above sign-off.
set rc_net_size_factors {{0.00025 0.90} {0.0005 0.93} {0.001 0.96} {0.002 0.99} {0.004 1.02} {0.0079 1.027} \
  {0.0158 1.045} {0.032 1.054}}

# setup repair and leakage recovery at the 15 ps margin with 10 ps more for the flow's remaining gap to sign-off
set eco_setup_margin 25.0
set recover_setup_margin 25.0
