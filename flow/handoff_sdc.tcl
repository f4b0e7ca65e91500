source flow/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level.settings.tcl
source flow/$level.route.tcl
set build_dir build/$level
set_thread_count $::env(HANDOFF_THREADS)

# both timing corners, so that each clock's reference pin lies near its mean arrival at either
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] [list $macro_lib] [block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_final.odb

# the wires are read first, because the port budgets take their reference pins from the clock arrivals
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(HANDOFF_WRITTEN_SDC)
