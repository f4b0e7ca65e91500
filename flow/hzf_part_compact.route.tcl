# the compact partition closes as the grade's does: repair on the routed wires to the setup margin, then leakage
# recovery
source flow/hzf_part_1250.route.tcl

# The routed stages read their constraints once the wires are known, so that the port reference register is chosen
# on them.
set constraints_after_wires 1

# Sign-off read the partition's worst register path (a read slot into the region test) 4 ps below the flow after
# the recovery at the grade's 18 ps, so the compact partition's repair and recovery aim 4 ps higher.
set eco_setup_margin 22.0
set recover_setup_margin 22.0
