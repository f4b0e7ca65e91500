set design_top hzf_part

# floorplan
set core_from cells
set core_utilization 0.54
# The routed cells (port and hold buffers, the clock tree and repair, taps left out) took 7.6% more area than the
# synthesized netlist with every flop at its scan twin's size, in the run "Second full pass at both levels".
set routed_growth 0.076
set core_aspect 1.55
set core_margin 1.08
set macro_script flow/part_macros.tcl
set macro_channel 8.0
set macro_halo {1.0 1.08}
set tap_distance 25

# pins, in the partition's own frame with the spine to the north
set pin_layers {M4 M5}
set pin_sides {
  {test_mode scan_en scan_in* scan_out*}                             top:0-18
  {core_clk core_rst_n req_* rsp_hidden cfg_* sts_*}                 top:*
  {link_*}                                                           bottom:*
}
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set grid_pin_layer M6
set rail_width 0.018
set m5_strap {0.12 1.62}
set m6_strap {0.288 4.32}
set grid_script flow/part_grid.tcl
set bump_script ""

# placement
set channel_script flow/part_channels.tcl
set place_density 0.70
set thread_count 8
