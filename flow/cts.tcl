source flow/route_session.tcl
read_db $build_dir/4_place.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_nets.tcl

proc registers_behind {term depth} {
  set net [$term getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[registers_behind $input [expr {$depth - 1}]]
    }
  }
  return $found
}

# {SS mid FF mid}: the middle of the early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin {clock {\S+}}} {
  set times {}
  foreach corner {SS FF} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\(($clock) \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> found early late]} {
      error "cts: no rising clock arrival at $pin"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  return $times
}

# clock muxes beside the ports of the clocks that they pass, so that no clock crosses the die before its tree
set moved {}
set mux_port {}
foreach port $clock_mux_ports {
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach load [[$term getNet] getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [lsearch -exact $moved $inst] >= 0} {
      continue
    }
    $inst setLocation $x $y
    lappend moved $inst
    dict set mux_port $inst $port
  }
}

# each of these ports gets a buffer of its own ahead of the muxes, since no port may meet logic directly
foreach port $clock_mux_ports {
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -net [[$term getNet] getName] -buffer_cell $clock_root_buffer -location [list $x $y] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}
if {[info exists scan_trunk_step]} {
  lassign [build_scan_trunk scan_clk $scan_trunk_step $scan_trunk_buffer $scan_trunk_inverter] removed resized branches buffers
  puts "cts: scan clock trunk, $removed signal buffers removed, $resized inverters resized, $branches branches with $buffers buffers"
}
if {[llength $moved]} {
  detailed_placement
  puts "cts: [llength $moved] clock muxes and inverters moved beside their ports"
}

# register file clock pins
# The tree builder clocks macros with registers as equal sinks, and a write clock gate as a gate. Both are taken off
# before the tree and hung on it afterwards, ahead of the registers that drive the macro, because every macro input
# needs 50 ps of hold.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set read_clock [$inst findITerm rclk]
  set gate [[driver_of [[$inst findITerm wclk] getNet]] getInst]
  set gate_clock [$gate findITerm CLK]
  lappend macro_clock_pins [list $inst $read_clock rclk {raddr_in* ren_in}]
  lappend macro_clock_pins [list $inst $gate_clock wclk {waddr_in* wdata_in* wmask_in* wen_in}]
  $read_clock disconnect
  $gate_clock disconnect
}

# clock trees, from the muxes where there are any
# A mux that feeds a single block pin gets one buffer and no tree, because the tree builder routes such a net round
# the partitions to reach rows, which added up to 200 ps ahead of the block's own tree.
# A mux of a link clock also drives the link port registers. Its tree is built for them alone, and the block pin is
# hung on it afterwards, level with them at the block's own flops, because the path between them is the message
# from the port register into the block's fifo.
set tree_nets {}
set sync_tree_nets {}
set hung_blocks {}
foreach inst $moved {
  set net [[driver_of_inst $inst] getNet]
  set registers 0
  set blocks {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] && ![string match $macro_master [$master getName]]} {
        lappend blocks $load
      } elseif {[$master isSequential] || [$master isBlock]} {
        incr registers
      }
    }
  }
  if {$registers} {
    lappend tree_nets [$net getName]
    if {[dict get $mux_port $inst] in $synchronous_clock_ports} {
      lappend sync_tree_nets [$net getName]
    }
    if {[dict get $mux_port $inst] in $hung_block_clock_ports} {
      foreach load $blocks {
        $load disconnect
        lappend hung_blocks [list $load [$net getName] $inst]
      }
    }
  } elseif {[llength $blocks]} {
    set name [string map {/ _} [[[lindex $blocks 0] getInst] getName]_[[[lindex $blocks 0] getMTerm] getName]]
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_$name -net_name clknet_$name
  }
}
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter]
if {[llength $tree_nets]} {
  lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options
repair_clock_nets

# The project's IR script found its worst VSS drop (0.621% at 1.25 times peak) under the core tree's root buffer, which
# the tree builder had put in the rows between two macro pairs. Such a root buffer goes onto the first rows above the
# macro row, at the same x.
if {[info exists root_buffer_above_macros] && $root_buffer_above_macros} {
  set macro_top 0
  set macro_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      set box [$inst getBBox]
      set macro_top [expr {max($macro_top, [$box yMax])}]
      set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf_0_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $macro_bottom && $y < $macro_top} {
      set y_above [expr {$macro_top + round([lindex $macro_halo 1] * $dbu)}]
      $inst setLocation $x $y_above
      puts [format "cts: root buffer %s moved from y %.2f to %.2f um" [$inst getName] [expr {double($y) / $dbu}] \
        [expr {double($y_above) / $dbu}]]
    }
  }
  detailed_placement
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The trees from different muxes are balanced on their registers' mean arrival at SS, because the port budgets and
# the paths between the groups count from one mean. An earlier tree gets buffers at its root, one at a time.
proc tree_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend found [pin_name $load]
    } elseif {[string match $::clock_buffer_pattern [$master getName]]} {
      lappend found {*}[tree_registers [[driver_of_inst $inst] getNet]]
    }
  }
  return $found
}

proc tree_mean {pins {clock {\S+}}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [clock_arrival $pin $clock] 0]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc sample_of {pins} {
  set step [expr {max(1, [llength $pins] / $::tree_balance_samples)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

if {[llength $sync_tree_nets] > 1} {
  set samples {}
  set means {}
  foreach name $sync_tree_nets {
    set sample [sample_of [tree_registers [$block findNet $name]]]
    dict set samples $name $sample
    dict set means $name [tree_mean $sample]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach name $sync_tree_nets {
    set root [[driver_of [$block findNet $name]] getInst]
    lassign [$root getLocation] x y
    set count 0
    while {$latest - [dict get $means $name] > $tree_balance_tolerance} {
      insert_buffer -net $name -buffer_cell $tree_balance_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_balance_$name -net_name clknet_balance_$name
      incr count
      estimate_parasitics -placement
      dict set means $name [tree_mean [dict get $samples $name]]
    }
    puts [format "cts: tree %s, %d balance buffers, registers at %.1f ps against %.1f ps at SS" $name $count \
      [dict get $means $name] $latest]
  }
}

# the block's own tree latency behind each clock pin, from its routed layout, in ps at SS
set block_latency [expr {[info exists block_latency_file] ? [read_block_latency $block_latency_file] : {}}]

# link block pins, each on a buffer of its own from the mux, and the port registers' tree or the pin delayed until
# the registers' mean arrival meets the pin's arrival plus the block's tree
foreach item $hung_blocks {
  lassign $item load net_name mux
  set net [$block findNet $net_name]
  set clock [dict get $mux_port $mux]
  set pin [[$load getMTerm] getName]
  if {![dict exists $block_latency $pin]} {
    error "cts: no block latency for $pin"
  }
  set name [string map {/ _} [[$load getInst] getName]_$pin]
  set tree_loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [pin_name $term] : [continue]}}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_$name]
  set block_net [odb::dbNet_create $block clknet_$name]
  $block_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $block_net
  $load connect $block_net
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set at_mux [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set sample [sample_of [tree_registers $net]]
  set count 0
  while {1} {
    set registers [tree_mean $sample $clock]
    set target [expr {[lindex [clock_arrival [pin_name $load] $clock] 0] + [dict get $block_latency $pin]}]
    if {$registers < $target - $tree_balance_tolerance} {
      set loads [lmap name $tree_loads {get_pins $name}]
      set tree_loads [list [pin_name [[insert_buffer -load_pins $loads -buffer_cell $tree_balance_buffer \
        -location $at_mux -buffer_name clkbuf_ports_$name -net_name clknet_ports_$name] findITerm A]]]
    } elseif {$registers > $target + $tree_balance_tolerance} {
      insert_buffer -load_pins [get_pins [pin_name $load]] -buffer_cell $tree_balance_buffer -location $at_mux \
        -buffer_name clkbuf_late_$name -net_name clknet_late_$name
    } else {
      break
    }
    incr count
    if {$count > 40} {
      error "cts: $name does not balance with its port registers"
    }
    estimate_parasitics -placement
  }
  puts [format "cts: %s, %d buffers, port registers at %.1f ps, block flops at %.1f ps at SS" $name $count $registers $target]
}

# Each read clock pin gets a buffer of its own beside the macro, and the buffer's input, or the write clock gate's,
# goes on the net of the register tree, from the leaf up, that brings the macro's clock nearest to the mean of its
# driving registers less the early margin. Skipping one level of the tree gives about one buffer's delay of advance.
set hung {}
foreach entry $macro_clock_pins {
  lassign $entry macro term side patterns
  # three cells back, or further where repair buffers stand between the registers and the pins
  set registers {}
  for {set depth 3} {![llength $registers] && $depth <= 8} {incr depth} {
    foreach pin [$macro getITerms] {
      set name [[$pin getMTerm] getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend registers {*}[registers_behind $pin $depth]
        }
      }
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    error "cts: no register drives [$macro getName] on the $side side"
  }
  set sums {0.0 0.0}
  set latencies {}
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    set arrival [clock_arrival [pin_name $clock_pin]]
    lappend latencies [list $clock_pin $arrival]
    set sums [lmap sum $sums time $arrival {expr {$sum + $time}}]
  }
  set means [lmap sum $sums {expr {$sum / [llength $registers]}}]
  set targets [lmap mean $means {expr {$mean - $macro_clock_advance}}]

  # the branch of the register nearest the mean, up to the output of the tree's root buffer
  set best_pin ""
  set best_gap 1e9
  foreach item $latencies {
    lassign $item clock_pin arrival
    set gap [expr {abs([lindex $arrival 0] - [lindex $means 0])}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_pin $clock_pin
    }
  }
  set branch {}
  set net [$best_pin getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend branch $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $branch]} {
    error "cts: no clock buffer drives [pin_name $best_pin]"
  }

  # the write clock gate is sized up and stands in for the buffer
  if {$side eq "wclk"} {
    set buffer [$term getInst]
    $buffer swapMaster [[ord::get_db] findMaster $macro_clock_gate]

    # A level may put the gate on the rows just past the macro's end, beside its clock pin, because the placer can
    # leave it on the far side of the macro row, from where its output wire brought the write clock in up to 42 ps
    # after the registers that it was to precede.
    if {[info exists macro_clock_gate_beside_pin] && $macro_clock_gate_beside_pin} {
      lassign [[$macro findITerm wclk] getAvgXY] found x y
      set box [$macro getBBox]
      set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo_y - [[$buffer getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo_y}]
      }
      $buffer setLocation $x $y
    }
  } else {
    set name [string map {/ _ . _ \\ {} [ _ ] _} "[$macro getName]_$side"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] lead_buffer_$name]
    set lead_net [odb::dbNet_create $block lead_clock_$name]
    $lead_net setSigType CLOCK
    [$buffer findITerm Y] connect $lead_net
    $term connect $lead_net
    lassign [$term getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $group addInst $buffer
        }
      }
    }
  }

  set sink_pin [expr {$side eq "rclk" ? [pin_name $term] : "[$macro getName]/wclk"}]
  set input [expr {$side eq "rclk" ? [$buffer findITerm A] : $term}]
  set best_net ""
  set best_error 1e9
  foreach net $branch {
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $sink_pin]
    set error [expr {abs([lindex $arrival 0] - [lindex $targets 0]) + abs([lindex $arrival 1] - [lindex $targets 1])}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
    $input disconnect
  }
  $input connect $best_net
  lappend hung [list $sink_pin $means $best_net]
}
detailed_placement
estimate_parasitics -placement
foreach item $hung {
  lassign $item sink_pin means net
  puts [format "cts: %s from %s, arrival %s ps, registers %s ps (SS/FF)" $sink_pin [$net getName] \
    [join [lmap time [clock_arrival $sink_pin] {format %.1f $time}] /] [join [lmap time $means {format %.1f $time}] /]]
}

# Registers that a level names (without escapes) are clocked from further up their tree, each level about one
# buffer's delay earlier.
# An input whose hold in shift at FF costs more setup at SS than its register's earlier clock does gains by it.
if {[info exists early_registers]} {
  foreach {pattern levels} $early_registers {
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_of [$clock_pin getNet]]
        if {$driver eq "NULL" || ![string match $clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
          error "cts: [$inst getName] has no clock buffer [expr {$level + 1}] levels up its tree"
        }
        set up [[[$driver getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $up
      }
      incr count
    }
    if {!$count} {
      error "cts: no register matches $pattern"
    }
    estimate_parasitics -placement
    puts [format "cts: %d registers of %s clocked %d levels up their tree" $count $pattern $levels]
  }
}

# Registers that a level names the other way are clocked later, through clock buffers of their own ahead of their
# clock pins, where a late input lands on them and the paths that they launch keep the margin.
if {[info exists late_registers]} {
  foreach {name pattern count} $late_registers {
    set terms {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend terms [$inst findITerm CLK]
      }
    }
    if {![llength $terms]} {
      error "cts: no register matches $pattern"
    }
    set pins [lmap term $terms {pin_name $term}]

    # one chain of buffers for each leaf net that the registers hang on
    for {set index 0} {$index < $count} {incr index} {
      set leaves {}
      foreach term $terms pin $pins {
        dict lappend leaves [[$term getNet] getName] $pin
      }
      set leaf 0
      dict for {net loads} $leaves {
        insert_buffer -load_pins [lmap pin $loads {get_pins $pin}] -buffer_cell $tree_balance_buffer \
          -buffer_name clkbuf_skew_${name}_${index}_$leaf -net_name clknet_skew_${name}_${index}_$leaf
        incr leaf
      }
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: %d registers of %s clocked through %d more buffers, arrival %s ps (SS/FF)" [llength $pins] \
      $pattern $count [join [lmap time [clock_arrival [lindex $pins 0]] {format %.1f $time}] /]]
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design

# Shift edges. In the test modes every mux passes the scan clock, so the scan clock's branch into each mux is delayed
# until the middle of that mux's flops' shift arrivals, the blocks' own trees included, meets the latest mux's. Group B
# counts from the falling edge. The groups' edges then lie apart by half a period less the spread inside the trees.
if {[info exists shift_balance_buffer]} {
  puts "cts: [mark_scan_trunk scan_clk] scan clock nets marked as clock nets"
  estimate_parasitics -placement
  set ::scan_half_period [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
  set shift_muxes {}
  foreach inst $moved {
    # a mux built from an OA222 takes the scan clock on two pins, and both go through the delay
    set scan_inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [fed_by_port $term scan_clk 12]} {
        lappend scan_inputs [pin_name $term]
      }
    }
    set out [driver_of_inst $inst]
    if {![llength $scan_inputs] || $out eq "NULL"} {
      continue
    }
    set sinks [shift_sinks [$out getNet]]
    if {![llength $sinks]} {
      continue
    }
    dict set shift_muxes [$inst getName] [list $inst $scan_inputs [lindex $sinks 0 0] [shift_middle $sinks]]
  }
  set latest [tcl::mathfunc::max {*}[lmap {name entry} $shift_muxes {lindex $entry 3}]]
  # a buffer ahead of the mux moves all its flops alike, so one of them is watched
  dict for {name entry} $shift_muxes {
    lassign $entry inst scan_pins watched middle
    lassign [$inst getLocation] x y
    set start [shift_arrival $watched]
    set count 0
    set moved_by 0.0
    while {$latest - $middle - $moved_by > $shift_balance_tolerance} {
      insert_buffer -load_pins [get_pins $scan_pins] -load_pins_on_diff_nets -buffer_cell $shift_balance_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_shift_[string map {/ _} $name] -net_name clknet_shift_[string map {/ _} $name]
      incr count
      estimate_parasitics -placement
      set moved_by [expr {[shift_arrival $watched] - $start}]
    }
    puts [format "cts: shift edge through %s, %d buffers, flops centred at %.1f ps against %.1f ps at SS" $name $count \
      [expr {$middle + $moved_by}] $latest]
  }

  dict for {name entry} $shift_muxes {
    foreach pin [lindex $entry 1] {
      set cut [string last / $pin]
      keep_scan_path [[$block findInst [string range $pin 0 $cut-1]] findITerm [string range $pin $cut+1 end]] 64
    }
  }
}

repair_timing -setup -skip_pin_swap

# fixed delay cells that a level budgets ahead of named pins, kept by every later repair
if {[info exists fixed_hold_cells]} {
  foreach {pin cell} $fixed_hold_cells {
    set name hold_fixed_[string map {/ _ . _ \\ {} [ _ ] _ $ _} $pin]
    unset_dont_use [get_lib_cells $cell]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
    set_dont_use $dont_use_cells
    set_dont_touch [get_cells ${name}*]
    puts "cts: fixed $cell ahead of $pin"
  }
  estimate_parasitics -placement
}

# A level whose hold is repaired on routed wires only skips it here, where the placement estimate of the clock wires
# is furthest from the extracted one.
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_hold $hold_margin
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {SS FF} {
  report_checks -path_delay min_max -scene $corner -format slack_only
  report_clock_skew -scenes $corner
}
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/5_cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/5_cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/5_cts_paths.rpt

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
