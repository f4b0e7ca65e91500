source flow/route_session.tcl
file delete $build_dir/6_metal_plan_paths.rpt
set start_dir build/hzf_top_1250
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
source $rc_script
set block [ord::get_db_block]

# every net on the global route, before and after the change, so that both are timed alike
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -congestion_report_file $build_dir/6_metal_plan_congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc net_slacks {names} {
  set result {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
      dict set result $name {- -}
      continue
    }
    set slacks {}
    foreach {delay scene} {max SS min FF} {
      set paths [find_timing_paths -through $net -path_delay $delay -scene $scene -sort_by_slack]
      lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
    }
    dict set result $name $slacks
  }
  return $result
}

set watched {}
foreach {name pin net_name} $metal_change {
  lappend watched [string trimleft $net_name +]
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend watched [[$iterm getNet] getName]
  }
}
set watched [lsort -unique $watched]
set before [net_slacks $watched]
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
source flow/eco_metal_change.tcl
global_route -end_incremental -congestion_report_file $build_dir/6_metal_plan_congestion_change.rpt
estimate_parasitics -global_routing
set after [net_slacks $watched]
report_worst_slack -max
report_worst_slack -min

set report [open $build_dir/6_metal_plan.rpt w]
puts $report "# written by flow/eco_metal_plan.tcl: worst setup (SS) and hold (FF) through each net of the change, in ps,\
  on the global route of release 2.1 and of the change"
puts $report [format "%-40s %10s %10s %10s %10s" net setup_2.1 setup_2.2 hold_2.1 hold_2.2]
proc ps {value} {
  if {$value eq "-" || $value eq ""} {
    return -
  }
  return [format %.1f $value]
}
foreach name $watched {
  lassign [dict get $before $name] setup_before hold_before
  lassign [dict get $after $name] setup_after hold_after
  puts $report [format "%-40s %10s %10s %10s %10s" $name [ps $setup_before] [ps $setup_after] [ps $hold_before] \
    [ps $hold_after]]
}
close $report
foreach name $watched {
  set net [get_nets -quiet $name]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} {
    report_checks -through $net -path_delay max -scene SS -fields {capacitance slew fanout} >> $build_dir/6_metal_plan_paths.rpt
  }
}

# the counters' read into bits 10 and 11, for comparison
foreach name {net3910 _02785_ _02763_ _02787_ _02779_ _00280_ _01878_ net3265} {
  report_checks -through [get_nets $name] -path_delay max -scene SS -format end >> $build_dir/6_metal_plan_paths.rpt
}
