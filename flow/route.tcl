source flow/route_session.tcl
source flow/route_markers.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1

# The router takes its clock nets from the timing's clocks. A level that reads its constraints on the wires reads them
# here as well when it sets constraints_before_route, since without them the trees are routed as signal nets.
if {![info exists constraints_after_wires] || [info exists constraints_before_route]} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
source $rc_script
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -congestion_report_file $build_dir/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_after_wires
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/6_groute_ends.rpt

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_hold $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {SS FF} {
  report_checks -path_delay min_max -scene $corner -format slack_only
}

# detailed route
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/6_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# markers left at the top's crowded port corner get a second pass from the routed state
if {[marker_count $build_dir/6_route_drc.rpt]} {
  detailed_route -output_drc $build_dir/6_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
clear_markers $build_dir/6_route_drc.rpt $bottom_layer $top_layer

set antenna_count [check_antennas -report_file $build_dir/6_route_antenna.rpt]
puts "route: $antenna_count antenna violations"

# a layout with markers left is kept aside for a look, and the stage fails
set marker_count [marker_count $build_dir/6_route_drc.rpt]
puts "route: $marker_count router markers left"
if {$marker_count || $antenna_count} {
  write_db $build_dir/6_route_failed.odb
  error "route: $marker_count router markers and $antenna_count antenna violations left, see $build_dir/6_route_drc.rpt"
}
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
