source flow/hzf_top.route.tcl

# the grade's own partition views
proc block_libs {corner} {
  return [list build/hzf_part_1250/6_final_$corner.lib]
}
set block_latency_file build/hzf_part_1250/6_final_SS.latency

# leakage recovery after closure
set recover_setup_margin 10.0
set recover_thresholds {150 100 70 50 35}
set finish_start 6_recover

# The credit register's input has 444 ps of budget in func and must hold from the scan clock's fall in shift, where its
# delay cells cost about 2.5 ps at SS for each picosecond at FF. Its clock is taken three levels up the tree, which
# costs it less setup than the hold cells that the earlier clock saves.
set early_registers {u_output.credit_pulse* 1}

# Registers late on their tree. The occupancy counter stands at the intake ports in the west strip, near the clock
# roots, about 70 ps ahead of the core clock's mean arrival, which chunk_in_valid's budget counts from. Two more buffers
# on its clock move that time to the input path, and chunk_in_ready, the only path that it launches beyond itself,
# keeps over 100 ps. The counters take the gather registers' verdicts at edge 9, 3 to 16 ps short of the grade's margin
# at SS, while their read path into s_axi_rdata, the only path that they launch beyond themselves, keeps over 200 ps.
# One more buffer on their clock moves some of that time to edge 9.
set late_registers {occupancy u_intake.occupancy* 1 counters u_counters.* 1}

# Sign-off read the credit register's hold in shift and capture at FF 0.7 ps short, with 34.4 ps of setup at SS, while
# the flow, whose port reference lies elsewhere, read it 15 ps short and could not repair it within its setup. One
# super-low threshold buffer ahead of it, about 10 ps at FF and 18 ps at SS with the derates, goes in before the
# routed repair.
set eco_hold_cells {u_output.credit_pulse$_DFF_P_/D BUFx2_ASAP7_75t_SL}
