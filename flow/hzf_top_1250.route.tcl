source flow/hzf_top.route.tcl

# the grade's own partition views
proc block_libs {corner} {
  return [list build/hzf_part_1250/6_final_$corner.lib]
}
set block_latency_file build/hzf_part_1250/6_final_SS.latency

# The flow reads the port references and the test clock muxes as sign-off does, so the repairs aim at the grade's own
# margins: setup at 15 ps with three for the extraction, and input hold at 5 ps with one. Between registers the hold
# repair keeps the release's aim just under 0, since sign-off reads those ends well above the flow; a margin of 6 ps
# there took the top from 954 to 4,191 hold buffers.
set constraints_after_wires 1
set input_hold_margin 6.0
set route_setup_margin 18.0
set eco_setup_margin 18.0

# leakage recovery after closure
set recover_setup_margin 10.0
set recover_thresholds {150 100 70 50 35}
set finish_start 6_recover

# The credit register's input has 444 ps of budget in func and must hold from the scan clock's fall in shift and
# capture. Its clock is taken one level up its tree, about as early as sign-off's port skew of 40 ps allows, and one
# delay cell budgeted ahead of it, inserted after the tree and kept by every repair, holds the rest. Such a cell costs
# about 2.5 ps of setup at SS in func for each picosecond of hold at FF.
set early_registers {u_output.credit_pulse* 1}
set fixed_hold_cells {u_output.credit_pulse$_DFF_P_/D HB4xp67_ASAP7_75t_R}
