# the 1.25 GHz grade keeps the released top's die, pins, bumps and grid, and its other settings
source flow/hzf_top.settings.tcl

# floorplan
set pin_script flow/hzf_top_1250.pins.tcl

# wire estimates and extraction scaled to sign-off's, from the run "RC correlation on release 1.2"
set rc_script flow/rc_1250.tcl
