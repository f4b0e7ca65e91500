source flow/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level.settings.tcl
source flow/$level.route.tcl
set build_dir build/$level
set corner $::env(FLOW_CORNER)

# the hand-off writes the top's views into its own folder, in a session of its own thread count
set out [expr {[info exists ::env(HANDOFF_DIR)] ? "$::env(HANDOFF_DIR)/$design_top" : "$build_dir/6_final"}]
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : $thread_count}]

# one corner a session, because with several loaded every view gets the slow clock-to-output
foreach lib [concat [corner_libs $corner] [list $macro_lib] [block_libs $corner]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design_top}_$corner ${out}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
}

# mean tree latency behind each clock pin, so that the top can balance the shift edges at the flops; the hand-off
# needs none
if {![info exists ::env(HANDOFF_DIR)]} {
  set latency_file [open $build_dir/6_final_$corner.latency w]
  foreach clock_pin {core_clk link_clk} {
    set times {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_pin]] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early ne "" && $late ne ""} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $times]} {
      error "views: no register arrival behind $clock_pin"
    }
    puts $latency_file [format "%s %.1f %d" $clock_pin [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  close $latency_file
}
