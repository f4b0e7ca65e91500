source flow/hzf_top.route.tcl

# the grade's own partition views
proc block_libs {corner} {
  return [list build/hzf_part_1250/6_final_$corner.lib]
}
set block_latency_file build/hzf_part_1250/6_final_SS.latency

# leakage recovery after closure
set recover_setup_margin 10.0
set recover_thresholds {150 100 70 50 35}
set finish_start 6_recover
