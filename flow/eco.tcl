source flow/route_session.tcl
source flow/route_markers.tcl
source flow/clock_nets.tcl
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
if {![info exists constraints_after_wires]} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
source $rc_script
set_dont_use $dont_use_cells
lassign [split $route_signal_layers -] bottom_layer top_layer

# timing on the extracted wires of the routed layout
define_process_corner -ext_model_index 0 X
read_wires $build_dir/6_eco_wires.spef
read_constraints_after_wires
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup $hold]

# Shift edges on the extracted wires. The clock tree stage balanced them on estimated wires, and routing moved the
# muxes' flops apart again by up to 140 ps at the far link ports, so each mux that lies early gets more buffers in
# its scan clock branch, counted from the delay of the buffers already there.
set shift_trim {}
if {[info exists shift_balance_buffer]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::scan_half_period [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
  set ::block_latency [read_block_latency $block_latency_file]
  set shift_muxes [shift_muxes $clock_mux_ports]
  set middles [shift_middles $shift_muxes]
  set latest [tcl::mathfunc::max {*}[dict values $middles]]
  set step [shift_buffer_delay clkbuf_shift_*]
  dict for {name middle} $middles {
    set count [expr {$latest - $middle > $shift_balance_tolerance ? int(round(($latest - $middle) / $step)) : 0}]
    puts [format "eco: shift edge through %s at %.1f ps against %.1f ps at SS, %d buffers of %.1f ps to add" $name \
      $middle $latest $count $step]
    if {$count} {
      dict set shift_trim $name $count
    }
  }
}

proc trim_shift_edges {} {
  if {![dict size $::shift_trim]} {
    return
  }
  dict for {name count} $::shift_trim {
    lassign [dict get $::shift_muxes $name] inst scan_pins
    lassign [$inst getLocation] x y
    foreach pin $scan_pins {
      set cut [string last / $pin]
      [[[$::block findInst [string range $pin 0 $cut-1]] findITerm [string range $pin $cut+1 end]] getNet] setDoNotTouch 0
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins $scan_pins] -load_pins_on_diff_nets -buffer_cell $::shift_balance_buffer \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name clkbuf_trim_[string map {/ _} $name] -net_name clknet_trim_[string map {/ _} $name]
    }
    foreach pin $scan_pins {
      set cut [string last / $pin]
      keep_scan_path [[$::block findInst [string range $pin 0 $cut-1]] findITerm [string range $pin $cut+1 end]] 64
    }
  }
  mark_scan_trunk scan_clk
  set ::shift_trim {}
}

# Rounds of repair on the routed layout. Detailed routing and extraction cost the top up to 100 ps on paths that met
# on their global routes, and its long link wires up to 50 ps of hold. Only the nets of changed cells are routed again.
for {set round 1} {$round <= $eco_rounds && ($setup < $eco_setup_margin || $hold < $eco_hold_margin || [dict size $shift_trim])} {incr round} {
  global_route -start_incremental
  trim_shift_edges

  # Hold cells that a level names for ends where sign-off reads hold short and the flow, whose port reference register
  # lies elsewhere, does not. They go in ahead of the first repair and are held against it.
  if {$round == 1 && [info exists eco_hold_cells]} {
    foreach {pin cell} $eco_hold_cells {
      set name hold_eco_[string map {/ _ . _ \\ {} [ _ ] _ $ _} $pin]
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
      set_dont_touch [get_cells ${name}*]
      puts "eco: $cell ahead of $pin"
    }
  }
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  repair_hold $hold_margin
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
if {[info exists shift_balance_buffer]} {
  dict for {name middle} [shift_middles $shift_muxes] {
    puts [format "eco: shift edge through %s at %.1f ps at SS" $name $middle]
  }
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
