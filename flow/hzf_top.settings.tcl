set design_top hzf_top

# floorplan
set core_from blocks
set block_master hzf_part
set west_strip 12.0
set column_channel 10.0
set east_strip 26.0
set spine 14.0
set link_band 4.32
set core_margin 2.16
set macro_script flow/top_macros.tcl
set macro_channel 8.0
set macro_halo {1.0 1.08}
set tap_distance 25

# The pins stay where release 1.2 has them, from the script that the grade reads too, so that a change of the top's
# cells never moves them.
set pin_script flow/hzf_top_1250.pins.tcl
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set grid_script flow/top_grid.tcl
set grid_pin_layer M9
set rail_width 0.018
set m5_strap {0.12 1.62}
set m6_strap {0.288 4.32}
set m7_strap {0.544 5.4}
set m8_strap {1.5 5.0}
set m9_strap {1.5 5.0}
set bump_script flow/top_bumps.tcl
set bump_pitch 50.0
set bump_pad 16.0

# placement
set channel_script ""
set place_density 0.45
set thread_count 8
