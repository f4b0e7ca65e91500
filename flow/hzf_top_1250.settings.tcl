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
  queue_control {u_output.credit?[0-9]* u_output.write_pointer* u_output.read_pointer* u_output.read_pending*
    u_output.queue_count*} {272.76 40.0 298.76 128.0}
}
