# the compact partition closes as the grade's does: repair on the routed wires to the setup margin, then leakage
# recovery
source flow/hzf_part_1250.route.tcl

# The routed stages read their constraints once the wires are known, so that the port reference register is chosen
# on them.
set constraints_after_wires 1

# Sign-off reads the partition's read slots into the region test up to 11 ps below the flow, since its clock buffers
# are slower and the two leaves of such a path are 26 ps apart there. After a recovery at the grade's 18 ps it read
# +14.0 ps, and at 22 ps +14.4 ps, so the compact partition's repair and recovery aim at 30 ps.
set eco_setup_margin 30.0
set recover_setup_margin 30.0
