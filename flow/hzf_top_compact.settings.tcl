# the compact derivative's top: release 2.2's function at 1.125 GHz around the compact partitions, with the 1.25 GHz
# grade's placement regions, spare cells and scan-enable trees
source flow/hzf_top_1250.settings.tcl

# floorplan
# The strips, channel, spine, link bands and margins keep their released widths around partitions of 113.616 x
# 73.980 um, which gives a die of 279.612 x 174.960 um.
set macro_script flow/top_macros_compact.tcl
set pin_script flow/mapped_pins.tcl
set pin_map_source flow/hzf_top_1250.pins.tcl
set released_part_width 124.308
set released_west_x 14.256
set released_east_x 148.608
set pin_map_rules {
  {axi_clk axi_rst_n s_axi_* scan_clk test_mode scan_en scan_in* scan_out*} keep
  {core_clk core_rst_n chunk_in_* route_out_*} middle
  {link0_* link2_*} {span $released_west_x [expr {$released_west_x + $released_part_width}] $west_x [expr {$west_x + $block_width}]}
  {link1_* link3_*} {span $released_east_x [expr {$released_east_x + $released_part_width}] $east_x [expr {$east_x + $block_width}]}
}

# power grid
set bump_script flow/top_bump_plan.tcl
set bump_plan {6 4}

# placement
# The grade's regions move with the spine and the east strip. The east spare group moves 5 um further south, so that
# it stays clear of the queue control's region, as in the grade; where they overlapped, a repair buffer of the queue
# control was legalized inside the spare group and failed sign-off's placement check.
set placed_registers {
  intake_occupancy u_intake.occupancy* {2.16 88.0 14.16 110.0}
  queue_control {u_output.credit?[0-9]* u_output.credit_held* u_output.queue_nonempty* u_output.write_pointer* u_output.read_pointer* u_output.read_pending*
    u_output.queue_count*} {251.7 33.0 277.4 121.0}
}
set spare_regions {
  west {2.16 53.0 14.16 78.0} u_intake.input_valid*
  spine {139.5 81.5 189.5 93.5} u_output.route_out_valid*
  east {252.6 5.0 276.6 30.0} u_output.route_out_valid*
}
