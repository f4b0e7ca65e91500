source scripts/flat_design.tcl

# link crossings, bounded as the flat timing bounds them
if {$::env(FLAT_MODE) eq "func"} {
  set_max_delay $::env(FLAT_BOUND_PS) -ignore_clock_latency -from [get_clocks link*_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks link*_clk] -to [get_clocks core_clk]
}
puts "time unit [sta::unit_scale time]"

set part $::env(GAP_PART)
set ports [dict create]
foreach pin [get_pins $part/*] {
  dict set ports [get_full_name $pin] [get_property $pin direction]
}
if {![dict size $ports]} {
  error "hold gap: $part has no boundary pins"
}

proc cell_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return -
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# A path from outside enters the partition on the net of its first pin inside, which carries the port's name.
proc entry_port {path part ports} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![string match $part/* [get_full_name $pin]]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
      return [string range $net [string length $part/] end]
    }
    return -
  }
  return -
}

# worst hold path of every end inside the partition under the limit
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(GAP_LIMIT_PS) -group_path_count 10000000 \
                -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {![string match $part/* $end_name]} {
    continue
  }
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set entry -
  if {![string match $part/* $start_name]} {
    set entry [entry_port $path $part $ports]
  }
  puts "end [get_property $path slack] $end_name [cell_of $end] $start_name [cell_of $start] $entry"
  incr count
}
puts "ends $count"
puts "hold gap done"
