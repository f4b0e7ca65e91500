source flow/route_session.tcl
source flow/route_markers.tcl
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
lassign [split $route_signal_layers -] bottom_layer top_layer


proc read_wires {file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  read_spef $file
}

# timing on the extracted wires of the routed layout
define_process_corner -ext_model_index 0 X
read_wires $build_dir/6_eco_wires.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup $hold]

# Rounds of repair on the routed layout. Detailed routing and extraction cost the top up to 100 ps on paths that met
# on their global routes, and its long link wires up to 50 ps of hold. Only the nets of changed cells are routed again.
for {set round 1} {$round <= $eco_rounds && ($setup < $eco_setup_margin || $hold < 0)} {incr round} {
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/6_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  clear_markers $build_dir/6_eco_drc.rpt $bottom_layer $top_layer
  read_wires $build_dir/6_eco_wires.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $round $setup $hold]
}

report_design_area
report_worst_slack -max
report_worst_slack -min
foreach corner {SS FF} {
  report_checks -path_delay min_max -scene $corner -format slack_only
}
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/6_eco_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/6_eco_hold_ends.rpt

set antenna_count [check_antennas -report_file $build_dir/6_eco_antenna.rpt]
set marker_count [expr {[file exists $build_dir/6_eco_drc.rpt] ? [marker_count $build_dir/6_eco_drc.rpt] : 0}]
puts "eco: $marker_count router markers and $antenna_count antenna violations left"
if {$marker_count || $antenna_count} {
  write_db $build_dir/6_eco_failed.odb
  error "eco: $marker_count router markers and $antenna_count antenna violations left"
}
write_db $build_dir/6_eco.odb
