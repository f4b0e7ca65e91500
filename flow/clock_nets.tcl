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
