# the 1.25 GHz grade keeps the released top's die, pins, bumps and grid, and its other settings
source flow/hzf_top.settings.tcl

# floorplan
set pin_script flow/hzf_top_1250.pins.tcl

# wire estimates and extraction scaled to sign-off's, from the run "RC correlation on release 1.2"
set rc_script flow/rc_1250.tcl

# placement
# Registers stand where their budgets bind. The intake's occupancy counter meets chunk_in_valid's budget of 356 ps, so
# it stands at the intake ports in the west strip and not where the release count from the east would pull it. The
# credit counter and the queue's pointers and count stand in the east strip beside the queue, whose write clock gate
# and write pointer they feed. Placing the gather registers and the counters there as well left 1,098 nets to cross
# into the east strip, and global routing overflowed at the spine's east end.
set channel_script flow/top_port_registers.tcl
set placed_registers {
  intake_occupancy u_intake.occupancy* {2.16 95.0 14.16 117.0}
  queue_control {u_output.credit?[0-9]* u_output.credit_held* u_output.queue_nonempty* u_output.write_pointer* u_output.read_pointer* u_output.read_pending*
    u_output.queue_count*} {272.76 40.0 298.76 128.0}
}

# Spare cells for metal-only changes, about 1% of the top's cells, in the mix of gates that release 1.2's functional
# ECO used. The library has no mux cell, so AO22 with an inverter stands for one. Flops take their region's stagger
# group: the intake's in the west, the output queue's in the spine and the east strip.
set spare_regions {
  west {2.16 60.0 14.16 85.0} u_intake.input_valid*
  spine {150.0 88.5 200.0 100.5} u_output.route_out_valid*
  east {274.0 10.0 298.0 35.0} u_output.route_out_valid*
}
set spare_mix {
  INVx2_ASAP7_75t_R 4 BUFx4_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 3
  OAI21x1_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 3 XOR2x1_ASAP7_75t_R 3 DFFHQNx1_ASAP7_75t_R 4
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 12

# scan enable trees, built after stitching and kept by every repair
set scan_enable_fanout 24
set scan_enable_wire 100.0
set scan_enable_trunk_fanout 6
set scan_enable_trunk_wire 150.0
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_trunk_cell BUFx12f_ASAP7_75t_R
