source flow/route_session.tcl
source flow/route_markers.tcl
set eco_dir $build_dir
read_db $eco_start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
lassign [split $route_signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set db [ord::get_db]

# the start's cells as they stand, so that only the patch's cells move, and the removed ones can be listed
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
remove_fillers
global_route -start_incremental

# patch; nets that the flow holds (ports, scan hops) are freed for the change alone
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  return $net
}

set added {}
set touched {}
set orphans {}
proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    register - block {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      # an input that already has a port buffer is read behind it, and one that 1.1 left unread gets its own
      set bterm [$::block findBTerm $name]
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      } elseif {[llength $loads] == 0} {
        set label [regsub -all {\W} $name _]
        set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_port_buffer] input_eco_$label]
        attach [$buffer findITerm A] $net
        dict set ::touched [$net getName] 1
        set net [odb::dbNet_create $::block eco_net_input_$label]
        attach [$buffer findITerm Y] $net
        set box [$bterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        lappend ::added [$buffer getName]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net"
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc eco_gate {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin reference} $pins {
    attach [$inst findITerm $pin] [eco_net $reference]
  }
  lappend ::added $name
}

# new flops are scan flops, clocked and enabled as the register beside which they are stitched
set new_registers {}
proc eco_register {name master sibling d qn} {
  regsub {^DFFHQN} $master SDFH master
  # bus brackets in a register's name are escaped, as the netlist reader stores the start's registers
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  set beside [$::block findInst $sibling]
  attach [$inst findITerm D] [eco_net $d]
  attach [$inst findITerm QN] [eco_net $qn]
  foreach pin {CLK SE} {
    set net [[$beside findITerm $pin] getNet]
    attach [$inst findITerm $pin] $net
    dict set ::touched [$net getName] 1
  }
  $inst setLocation {*}[$beside getLocation]
  foreach property {scan_clock scan_group} {
    set value [odb::dbStringProperty_find $beside $property]
    if {$value ne "NULL"} {
      odb::dbStringProperty_create $inst $property [$value getValue]
    }
  }
  lappend ::added [$inst getName]
  lappend ::new_registers [list [$inst getName] $sibling]
}

proc eco_endpoint {name pin reference} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [detach $iterm]
  attach $iterm [eco_net $reference]
  dict set ::touched [$old getName] 1
  lappend ::orphans [$old getName]
}

source $eco_dir/eco_patch.tcl
global_connect
puts "eco: [llength $added] cells added by the patch, [llength $orphans] pins of 1.1's cells moved to new cones"

# Gates left without a load are removed, walking back from the nets that the changed pins left. Registers, macros,
# blocks and clock cells stay whatever their loads.
set removed {}
set work $orphans
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set driver NULL
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match "clkbuf*" [$inst getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched $input 1
    lappend work $input
  }
}
puts "eco: [llength $removed] cells of 1.1 left without a load and removed"

# scan: each new flop goes into its sibling's chain just ahead of it, so that the hop into it is the hop that the
# sibling had, on the same clock
set chains {}
set chain_file [open $eco_start_dir/scan_chains.txt]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
  lappend chains $line
}
close $chain_file
set ahead {}
foreach entry $new_registers {
  lassign $entry name sibling
  dict lappend ahead $sibling $name
}
set stitched {}
dict for {sibling names} $ahead {
  set beside [$block findInst $sibling]
  set scan_net [[$beside findITerm SI] getNet]
  dict set touched [$scan_net getName] 1
  foreach name $names {
    set inst [$block findInst $name]
    attach [$inst findITerm SI] $scan_net
    set scan_net [[$inst findITerm QN] getNet]
  }
  detach [$beside findITerm SI]
  attach [$beside findITerm SI] $scan_net
}
set chain_file [open $eco_dir/scan_chains.txt w]
puts $chain_file "# written by flow/eco_functional.tcl from $eco_start_dir/scan_chains.txt: chain position instance group inverted"
set positions {}
foreach line $chains {
  lassign $line chain position name group
  set names {}
  if {[dict exists $ahead $name]} {
    set names [dict get $ahead $name]
  }
  foreach member [concat $names [list $name]] {
    dict incr positions $chain
    set position [dict get $positions $chain]
    puts $chain_file "$chain $position [string map {\\ {}} $member] $group [expr {$position % 2}]"
  }
}
close $chain_file
dict for {chain length} $positions {
  puts "eco: chain $chain holds $length flops"
}

# Each new cell starts at the mean of the cells that it connects to, new ones included once placed, and is then
# legalized with every start cell locked.
proc centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $added {
    set inst [$block findInst $name]
    set place [centre $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}

# Start cells keep their place, size and nets; only the nets that the patch rewired or created stay free
proc lock_start_cells {lock} {
  dict for {name state} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      if {$lock} {
        if {[lindex $state 0] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
        $inst setDoNotTouch 1
      } else {
        $inst setPlacementStatus [lindex $state 0]
        $inst setDoNotTouch [lindex $state 1]
      }
    }
  }
  dict for {name held} $::start_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![dict exists $::free_nets $name]} {
      $net setDoNotTouch [expr {$lock ? 1 : $held}]
    }
  }
}

# nets of the patch's cells, clock and scan enable pins left out
proc patch_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# the new and rewired nets lose their old wires and are routed again
proc route_changed {} {
  dict for {name value} [patch_nets] {
    dict set ::touched $name 1
  }
  dict for {name value} $::touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::eco_dir/6_eco_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
  clear_markers $::eco_dir/6_eco_drc.rpt $::bottom_layer $::top_layer
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::eco_dir/6_eco_wires.spef
  read_spef $::eco_dir/6_eco_wires.spef
}

set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [$net isDoNotTouch]
}
set free_nets [patch_nets]

lock_start_cells 1
detailed_placement
lock_start_cells 0
global_route -end_incremental
define_process_corner -ext_model_index 0 X
route_changed
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: patch routed, setup %.1f ps, hold %.1f ps" $setup $hold]

# repair rounds on extracted wires, on the patch's nets alone
for {set round 1} {$round <= $eco_rounds && ($setup < $eco_setup_margin || $hold < $eco_hold_margin)} {incr round} {
  set free_nets [patch_nets]
  global_route -start_incremental
  lock_start_cells 1
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  repair_hold $hold_margin
  detailed_placement
  lock_start_cells 0
  global_route -end_incremental
  route_changed
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $round $setup $hold]
}

# the patch's record
set record [open $eco_dir/eco_cells.txt w]
puts $record "# written by flow/eco_functional.tcl: added, removed and rerouted, one a line"
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach entry $removed {
  puts $record "removed $entry"
}
dict for {name value} $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $record "rerouted $name"
  }
}
close $record

report_worst_slack -max
report_worst_slack -min
foreach corner {SS FF} {
  report_checks -path_delay min_max -scene $corner -format slack_only
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match "FILLER*" [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set new_pins [get_pins -of_objects [get_cells $new_cells]]
report_checks -path_delay max -through $new_pins -group_path_count 5 > $eco_dir/6_eco_new_paths.rpt
report_checks -path_delay min -through $new_pins -group_path_count 5 >> $eco_dir/6_eco_new_paths.rpt

set antenna_count [check_antennas -report_file $eco_dir/6_eco_antenna.rpt]
set marker_count [expr {[file exists $eco_dir/6_eco_drc.rpt] ? [marker_count $eco_dir/6_eco_drc.rpt] : 0}]
puts "eco: $marker_count router markers and $antenna_count antenna violations left"
if {$marker_count || $antenna_count} {
  write_db $eco_dir/6_eco_failed.odb
  error "eco: $marker_count router markers and $antenna_count antenna violations left"
}
write_db $eco_dir/6_eco.odb
