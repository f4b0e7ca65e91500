# the 1.25 GHz grade keeps the released partition's die and pins, and its other settings
source flow/hzf_part.settings.tcl

# floorplan
set core_from outline
set die_outline {124.308 81.000}
set pin_script flow/hzf_part_1250.pins.tcl

# wire estimates and extraction scaled to sign-off's, from the run "RC correlation on release 1.2"
set rc_script flow/rc_1250.tcl
