source flow/hzf_top.route.tcl

# the grade's own partition views
proc block_libs {corner} {
  return [list build/hzf_part_1250/6_final_$corner.lib]
}
set block_latency_file build/hzf_part_1250/6_final_SS.latency

# routed extraction
# Sign-off's extraction of the top gives small nets less capacitance than the scaled routed extraction and long nets
# more: 0.90 of it under 0.5 fF, 1.04 from 8 to 16 fF and 1.08 above, on the routed top of this release's layout
# with the restructured RTL. The flow had read a long scan input into an east partition 30 ps above sign-off.
set rc_net_size_factors {{0.00035 0.90} {0.0007 0.94} {0.0014 0.965} {0.0028 1.0} {0.0056 1.03} {0.011 1.04} {0.022 1.08}}

# port budgets
# The routed stages read their constraints once the wires are known, so that the port reference register is chosen on
# them. Inputs are repaired to the grade's 5 ps of hold with a picosecond more, as 6 ps less minimum input delay.
# Sign-off's clock buffers read about 6% slower than the flow's, which puts the core clock's mean arrival at SS 15 ps
# later there, although both extractions agree on the clock nets within 1%, so port paths keep 10 ps more setup.
set constraints_after_wires 1
set input_hold_margin 6.0
set port_setup_margin 10.0

# hold repair
# Hold is repaired on the routed wires alone. On global routes the flow read the credit register's input 60 ps
# shorter than on the extracted wires, and its repair there took that path's setup to -142 ps. The repair mends only
# the ends under the grade's 5 ps with 1.5 ps more and pads none that meet it, because a margin of 6 ps with padding
# took the top from 954 to 4,191 hold buffers. The flow and sign-off read the scan hops within about a picosecond of
# each other.
set route_hold_repair 0
set hold_pad_met_ends 0
set hold_margin 6.5

# setup repair
# The slower clock buffers of sign-off make paths between branches of unlike depth read up to 11 ps worse there
# (sign-off's 20 worst endpoints of a layout repaired to 18 ps), so the repairs and the recovery aim at the grade's
# 15 ps with that much more.
set route_setup_margin 26.0
set eco_setup_margin 26.0

# leakage recovery after closure
set recover_setup_margin 26.0
set recover_thresholds {150 100 70 50 35}
set finish_start 6_recover

# The credit register's input has 444 ps of budget in func and must hold from the scan clock's fall in shift and
# capture. Its clock is taken one level up its tree, about as early as sign-off's port skew of 40 ps allows, and one
# delay cell budgeted ahead of it, inserted after the tree and kept by every repair, holds the rest. Such a cell costs
# about 2.5 ps of setup at SS in func for each picosecond of hold at FF.
set early_registers {u_output.credit_pulse* 1}
set fixed_hold_cells {u_output.credit_pulse$_DFF_P_/D HB4xp67_ASAP7_75t_R}
