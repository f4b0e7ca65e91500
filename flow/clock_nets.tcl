proc driver_of_inst {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# the block's own tree latency behind each clock pin, from its routed layout, in ps at SS
proc read_block_latency {file} {
  set latency {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      dict set latency [lindex $line 0] [lindex $line 1]
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in $file: $line"
    }
  }
  close $handle
  return $latency
}

proc fed_by_port {term port depth} {
  set net [$term getNet]
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inputs [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
  if {[llength $inputs] != 1} {
    return 0
  }
  return [fed_by_port [lindex $inputs 0] $port [expr {$depth - 1}]]
}

proc shift_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin]]
  if {[regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp {\(scan_clk v\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0 - $::scan_half_period}]
  }
  error "no shift edge at $pin"
}

proc shift_sinks {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] && [dict exists $::block_latency [[$load getMTerm] getName]]} {
      lappend found [list [pin_name $load] [dict get $::block_latency [[$load getMTerm] getName]]]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend found [list [pin_name $load] 0.0]
    } elseif {[string match $::clock_buffer_pattern [$master getName]]} {
      lappend found {*}[shift_sinks [[driver_of_inst [$load getInst]] getNet]]
    }
  }
  return $found
}

# the middle of the earliest and latest flop, which leaves the least spread against the other trees
proc shift_middle {sinks} {
  set times [lmap sink $sinks {expr {[shift_arrival [lindex $sink 0]] + [lindex $sink 1]}}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}


# later repairs would buffer these nets again and undo the balance, so the scan clock's way to every mux is kept
proc keep_scan_path {term depth} {
  set net [$term getNet]
  if {$net eq "NULL" || $depth == 0 || [$net isDoNotTouch]} {
    return
  }
  $net setDoNotTouch 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      keep_scan_path $input [expr {$depth - 1}]
    }
  }
}

# The nets from a port through buffers and inverters, and the cells of more than one input that they reach
proc port_fanout {port} {
  set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set nets {}
  set gates {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$load isInputSignal] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      set output [driver_of_inst $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength $inputs] == 1} {
        lappend todo [$output getNet]
      } else {
        lappend gates [list $inst $inputs]
      }
    }
  }
  return [list $nets $gates]
}

# The scan clock runs from its port to muxes at every clock port, across the die. Its nets are clock nets, so
# that they are estimated and routed as such: as signal nets their estimate at the clock tree stage lay up to 150 ps
# above the routed delay, and the shift balance then set the other muxes too late.
proc mark_scan_trunk {port} {
  set marked 0
  foreach net [lindex [port_fanout $port] 0] {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
  }
  return $marked
}

# each clock mux behind the functional clock ports, with the pins where the scan clock enters it
proc shift_muxes {ports} {
  set found {}
  foreach port $ports {
    foreach gate [lindex [port_fanout $port] 1] {
      lassign $gate inst inputs
      set scan_inputs [lmap term $inputs {expr {[fed_by_port $term scan_clk 64] ? [pin_name $term] : [continue]}}]
      if {[llength $scan_inputs]} {
        dict set found [$inst getName] [list $inst $scan_inputs]
      }
    }
  }
  return $found
}

# the middle of each mux's flops' shift arrivals, the blocks' own trees included
proc shift_middles {muxes} {
  set middles {}
  dict for {name entry} $muxes {
    set sinks [shift_sinks [[driver_of_inst [lindex $entry 0]] getNet]]
    if {[llength $sinks]} {
      dict set middles $name [shift_middle $sinks]
    }
  }
  return $middles
}

# mean delay of the shift balance buffers, input to output
proc shift_buffer_delay {pattern} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend delays [expr {[shift_arrival [$inst getName]/Y] - [shift_arrival [$inst getName]/A]}]
    }
  }
  if {![llength $delays]} {
    error "no shift balance buffer matches $pattern"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# x of the three upright channels: the west strip, the channel between the columns and the east strip
proc scan_corridors {block} {
  set core [$block getCoreArea]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::block_master} {
      lappend parts [$inst getBBox]
    }
  }
  if {[llength $parts] != 4} {
    error "scan trunk: [llength $parts] partitions found, 4 expected"
  }
  set west_edges [lmap box $parts {$box xMin}]
  set east_edges [lmap box $parts {$box xMax}]
  return [list [expr {([$core xMin] + [tcl::mathfunc::min {*}$west_edges]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$east_edges] + [tcl::mathfunc::max {*}$west_edges]) / 2}] \
    [expr {([$core xMax] + [tcl::mathfunc::max {*}$east_edges]) / 2}]]
}

proc trunk_points {from to corridors} {
  lassign $from x0 y0
  lassign $to x1 y1
  set near [expr {round(15.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {abs($y0 - $y1) < $near} {
    return [list $from [list $x1 $y0] $to]
  }
  if {abs($x0 - $x1) < $near} {
    return [list $from [list $x0 $y1] $to]
  }
  set best ""
  foreach x $corridors {
    set length [expr {abs($x0 - $x) + abs($x - $x1)}]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $x $length]
    }
  }
  set x [lindex $best 0]
  return [list $from [list $x $y0] [list $x $y1] $to]
}

# The scan clock's way from its port to each clock mux, rebuilt as a trunk of clock buffers along the top's channels.
# The repairs buffer these long nets as signal nets otherwise, with small buffers that leave the scan clock 300 ps or
# more late at the far muxes, and the shift balance then delays every other mux to meet the latest one.
proc build_scan_trunk {port step buffer inverter} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set step_dbu [expr {round($step * $dbu)}]

  # the signal buffers on the way go, their loads joined to their inputs
  set doomed {}
  foreach net [lindex [port_fanout $port] 0] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clkbuf_* [$inst getName]]} {
      lappend doomed [$inst getName]
    }
  }
  set removed 0
  foreach name $doomed {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    set loads [lmap load [$net getITerms] {expr {[$load getInst] ne $inst ? $load : [continue]}}]
    foreach load $loads {
      $load disconnect
      $load connect $in_net
    }
    odb::dbInst_destroy $inst
    if {![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  # inverters on the way are clock inverters of the trunk's strength
  set resized 0
  foreach net [lindex [port_fanout $port] 0] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster [$db findMaster $inverter]
      incr resized
    }
  }

  # one branch for each mux, from the port's buffer or the inverter, with a buffer at every step and every corner
  set corridors [scan_corridors $block]
  set branches 0
  set buffers 0
  set done {}
  foreach gate [lindex [port_fanout $port] 1] {
    lassign $gate mux inputs
    # a mux that takes the scan clock on two pins is listed once for each
    if {[$mux getName] in $done} {
      continue
    }
    lappend done [$mux getName]
    set by_net {}
    foreach term $inputs {
      if {[fed_by_port $term $port 8]} {
        dict lappend by_net [[$term getNet] getName] $term
      }
    }
    dict for {net_name terms} $by_net {
      set root [[driver_of [$block findNet $net_name]] getInst]
      set points [trunk_points [$root getLocation] [$mux getLocation] $corridors]
      # positions along the path
      set places {}
      set walked 0
      for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] xa ya
        lassign [lindex $points $index] xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        set position [expr {$step_dbu - $walked}]
        while {$position < $length} {
          set fraction [expr {double($position) / $length}]
          lappend places [list [expr {round($xa + ($xb - $xa) * $fraction)}] [expr {round($ya + ($yb - $ya) * $fraction)}]]
          incr position $step_dbu
        }
        set walked [expr {$length - ($position - $step_dbu)}]
        if {$index < [llength $points] - 1 && $length > 0} {
          lappend places [list $xb $yb]
          set walked 0
        }
      }
      set net [$block findNet $net_name]
      set count 0
      set name [string map {/ _} [$mux getName]]
      foreach place $places {
        set inst [odb::dbInst_create $block [$db findMaster $buffer] clkbuf_trunk_${name}_$count]
        set out [odb::dbNet_create $block clknet_trunk_${name}_$count]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        set net $out
        incr count
      }
      foreach term $terms {
        $term disconnect
        $term connect $net
      }
      incr branches
      incr buffers $count
    }
  }
  return [list $removed $resized $branches $buffers]
}
