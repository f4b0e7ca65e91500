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

# pins; the link regions follow the partition columns that the macro script places
set pin_layers {M4 M5}
set pin_sides {
  {axi_clk axi_rst_n s_axi_* scan_clk test_mode scan_en scan_in* scan_out*}   {top:0-36}
  {core_clk core_rst_n chunk_in_*}                                           left:*
  {route_out_*}                                                              right:*
  {link0_*}                                                                  {top:$north_west_links}
  {link1_*}                                                                  {top:$north_east_links}
  {link2_*}                                                                  {bottom:$south_west_links}
  {link3_*}                                                                  {bottom:$south_east_links}
}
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
