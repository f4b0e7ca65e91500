# the compact top closes as the grade's top does, on the compact partition's views
source flow/hzf_top_1250.route.tcl

proc block_libs {corner} {
  return [list build/hzf_part_compact/6_final_$corner.lib]
}
set block_latency_file build/hzf_part_compact/6_final_SS.latency

# the router finds the clock nets by the clocks, so the global route reads the constraints as well
set constraints_before_route 1

# port budgets
# The repair's margin of 6.5 ps already covers the grade's 5 ps, so inputs take only what the flow may read above
# sign-off on them, 3.2 ps at most on release 3.0's top (route_out_credit in shift): with 6 ps less minimum input delay
# as well they were repaired to 12.5 ps, and whole delay cells rounded that up to 15 to 23 ps beyond the margin.
set input_hold_margin 2.0

# hold trim of the inputs
# The repair rounds each input up by whole delay cells, and rounding left release 3.0's scan_en 15.9 ps and
# route_out_credit 17.6 ps beyond the 5 ps margin at FF on the layout with these settings (sign-off). A stage after the
# leakage recovery takes delay cells off the inputs' paths, or steps them down a size, while every path through a cell
# keeps the hold margin in the flow.
set hold_trim_ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set finish_start 6_trim
