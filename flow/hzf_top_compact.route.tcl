# the compact top closes as the grade's top does, on the compact partition's views
source flow/hzf_top_1250.route.tcl

proc block_libs {corner} {
  return [list build/hzf_part_compact/6_final_$corner.lib]
}
set block_latency_file build/hzf_part_compact/6_final_SS.latency
