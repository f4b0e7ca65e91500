source flow/route_session.tcl
source flow/route_markers.tcl
read_db $build_dir/6_recover.odb
set ::clock_tree_built 1
if {![info exists constraints_after_wires]} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
source $rc_script
set_dont_use $dont_use_cells
lassign [split $route_signal_layers -] bottom_layer top_layer
define_process_corner -ext_model_index 0 X
read_spef $build_dir/6_eco_wires.spef
read_constraints_after_wires

# Hold trim of the inputs. The repair pads an input's path with whole delay cells of 13 to 40 ps at FF, so an input
# that needed a few picoseconds more than one cell gives takes a whole cell beyond its margin. This stage takes the
# surplus back on the routed layout: on each input's worst hold path to each of its ends it removes a delay cell where
# every path through it keeps the hold margin, with a picosecond in hand for the changed load, and then steps the
# remaining delay cells down a ladder of delay cells one size at a time, each step taken back if a path through the
# cell falls under the margin. Cells that a repair holds (dont_touch), clock nets and ports' own buffers are left
# alone. Only the nets of the changed cells are routed again.

set block [ord::get_db_block]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "trim: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set ladder $hold_trim_ladder
set floor $hold_margin
set guard 1.0

proc port_hold {port} {
  set worst 1e9
  foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the delay cells on the input's worst hold path to each of its ends
proc port_delay_cells {port} {
  set cells [dict create]
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    foreach cell [path_delay_cells $path] {
      lassign $cell inst_name master delay
      if {![dict exists $cells $inst_name] || [lindex [dict get $cells $inst_name] 1] < $delay} {
        dict set cells $inst_name [list $master $delay]
      }
    }
  }
  set list {}
  dict for {inst_name entry} $cells {
    lappend list [concat [list $inst_name] $entry]
  }
  return $list
}

# the delay cells on a path, each with its delay on that path
proc path_delay_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    set cut [string last / $name]
    if {$cut > 0 && $previous ne ""} {
      lassign $previous previous_inst previous_arrival
      set inst_name [string range $name 0 $cut-1]
      if {$inst_name eq $previous_inst} {
        set inst [$::block findInst $inst_name]
        set master [[$inst getMaster] getName]
        set port_buffer [regexp {^(input|output)[0-9]+$} $inst_name]
        if {[lsearch -exact $::ladder $master] >= 0 && ![$inst isDoNotTouch] && !$port_buffer} {
          lappend cells [list $inst_name $master [expr {$arrival - $previous_arrival}]]
        }
      }
    }
    set previous [expr {$cut > 0 ? [list [string range $name 0 $cut-1] $arrival] : ""}]
  }
  return $cells
}

proc through_hold {inst_name} {
  return [get_property [get_pins $inst_name/Y] slack_min]
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [lsearch -exact $clock_sources $name] < 0} {
    lappend inputs $name
  }
}

global_route -start_incremental
set removed 0
set stepped 0
set trimmed_ports 0
foreach port $inputs {
  set start [port_hold $port]
  set changed 0

  # removals, the largest delay first
  while {1} {
    set best ""
    foreach cell [lsort -real -decreasing -index 2 [port_delay_cells $port]] {
      lassign $cell inst_name master delay
      set removable [expr {[string match HB* $master] || [string match hold* $inst_name]}]
      if {$removable && [through_hold $inst_name] - $delay >= $floor + $guard} {
        set best $inst_name
        break
      }
    }
    if {$best eq "" || [llength [get_cells -quiet $best]] != 1} {
      break
    }
    remove_buffers [get_cells $best]
    incr removed
    incr changed
  }

  # one size down at a time
  foreach cell [port_delay_cells $port] {
    lassign $cell inst_name master delay
    set index [lsearch -exact $ladder $master]
    while {$index > 0} {
      set smaller [lindex $ladder [expr {$index - 1}]]
      replace_cell $inst_name $smaller
      if {[through_hold $inst_name] < $floor + $guard} {
        replace_cell $inst_name [lindex $ladder $index]
        break
      }
      incr stepped
      incr changed
      incr index -1
    }
  }
  if {$changed} {
    incr trimmed_ports
    puts [format "trim: %s from %.1f ps to %.1f ps" $port $start [port_hold $port]]
  }
}
puts "trim: $removed delay cells removed and $stepped steps down on $trimmed_ports inputs"

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/6_trim_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
clear_markers $build_dir/6_trim_drc.rpt $bottom_layer $top_layer

read_wires $build_dir/6_trim_wires.spef
read_constraints_after_wires
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "trim: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
# the routed extraction moves paths that the trim left alone by hundredths of a picosecond, as it does setup
if {$hold_after < min($hold_before, $floor) - 0.05} {
  error "trim: hold is $hold_after ps after the trim, against $hold_before ps before"
}
if {$setup_after < min($setup_before, $recover_setup_margin) - 0.05} {
  error "trim: setup is $setup_after ps after the trim, against $setup_before ps before"
}

report_checks -path_delay min -group_path_count 20 -format end > $build_dir/6_trim_hold_ends.rpt
set antenna_count [check_antennas -report_file $build_dir/6_trim_antenna.rpt]
set marker_count [expr {[file exists $build_dir/6_trim_drc.rpt] ? [marker_count $build_dir/6_trim_drc.rpt] : 0}]
puts "trim: $marker_count router markers and $antenna_count antenna violations left"
if {$marker_count || $antenna_count} {
  write_db $build_dir/6_trim_failed.odb
  error "trim: $marker_count router markers and $antenna_count antenna violations left"
}
write_db $build_dir/6_trim.odb
