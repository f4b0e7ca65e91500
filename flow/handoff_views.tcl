source flow/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level.settings.tcl
source flow/$level.route.tcl
set build_dir build/$level
set out_dir $::env(HANDOFF_DIR)
set corner $::env(FLOW_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# one corner a session, because with several loaded every view gets the slow clock-to-output
foreach lib [concat [corner_libs $corner] [list $macro_lib] [block_libs $corner]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
}
