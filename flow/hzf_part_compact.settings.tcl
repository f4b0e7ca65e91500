# the compact derivative's partition: release 1.2's sources at 1.125 GHz, laid out anew in a smaller outline
source flow/hzf_part.settings.tcl

# floorplan
# The outline is frozen from the first routed partition on the compact floorplan, whose core was sized from the
# synthesized cells: its 3,035 um2 of routed cells and the 2,247 um2 of macros at 66% give a core of 8,003 um2, here
# 111.456 x 71.820 um on the row and site grid (run record "Compact floorplan").
set core_from outline
set die_outline {113.616 73.980}
set macro_script flow/part_macros_compact.tcl
set macro_row_shift 0.0
set macro_pair_shifts {0 0 0 0}

# the released pins, mapped onto the shorter edges in their order
set pin_script flow/mapped_pins.tcl
set pin_map_source flow/hzf_part_1250.pins.tcl
set pin_map_rules {
  {*} scale
}

# wire estimates and extraction scaled to sign-off's, from the run "RC correlation on release 1.2"
set rc_script flow/rc_1250.tcl

# clock tree
# The placer left six of the eight write clock gates below the macro row, 34 um from their macros' clock pins at the
# row's upper end.
set macro_clock_gate_beside_pin 1
