# Sign-off times each mode and corner in a session of its own, and its port reference is the register nearest the mean
# arrival of every register that the clock reaches at its active edge, blocks and dividers left out. The layout tool's
# branch of sign-off's arrival procedure counts rising-edge flops alone and ranks them over both corners at once. While the flow SDC is
# read, each port delay that has a reference pin takes sign-off's register for its own side instead: hold (-min) the
# fast corner's, setup (-max) the slow corner's.
#
# The flow SDC leaves test_mode and scan_clk free, so the clock muxes' conditional arcs bring the clock to the
# reference register up to 10 ps early at FF, which the mode's case analysis rules out at sign-off. The register is
# therefore chosen under the mode's case analysis, and each delay is moved by the reference's arrival in the mode
# less its arrival in the flow session.
namespace eval ::port_reference {
  variable chosen {}

  # the case analysis of each mode's own SDC, as far as the clock paths see it
  variable cases {
    func {
      0 {port test_mode} 0 {port scan_en} 0 {port scan_clk} 1 {pin u_scan_enable_*/QN}
    }
    shift {
      1 {port test_mode} 1 {port scan_en} 0 {pin u_scan_enable_*/QN}
      0 {port {core_clk axi_clk link*_clk}} 1 {port {core_rst_n axi_rst_n link*_rst_n}}
    }
  }
  variable modes {
    core_clk func axi_clk func link0_clk func link1_clk func link2_clk func link3_clk func scan_clk shift
  }
}

proc ::port_reference::objects {kind pattern} {
  return [expr {$kind eq "port" ? [get_ports $pattern] : [get_pins $pattern]}]
}

proc ::port_reference::block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# {edge transition early late} of each clock edge that reaches the pin at the corner, in ps after that edge
proc ::port_reference::arrivals {pin clock corner} {
  set clock_object [lindex [get_clocks $clock] 0]
  lassign [$clock_object waveform] rise fall
  set edge_times [dict create rise [sta::time_sta_ui $rise] fall [sta::time_sta_ui $fall]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set offset [dict get $edge_times $edge]
    foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend found [list $edge $transition [expr {$early - $offset}] [expr {$late - $offset}]]
      }
    }
  }
  return $found
}

# {early late} of the clock edge at the pin, where it arrives upright
proc ::port_reference::upright {pin clock corner edge} {
  foreach item [arrivals $pin $clock $corner] {
    lassign $item from transition early late
    if {$from eq $edge && $transition eq $edge} {
      return [list $early $late]
    }
  }
  error "port_reference: no upright $edge edge of $clock at [get_full_name $pin]"
}

# {pin name mean early late}: the upright rising-edge register nearest the mean at the corner, as sign-off ranks them
proc ::port_reference::choose {clock corner blocks} {
  set latencies {}
  set candidates {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $blocks} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $latencies $name]} {
        error "port_reference: $name takes both edges of $clock"
      }
      set found [arrivals $pin $clock $corner]

      # the active transition is the one that the triggering edge brings to the pin
      set active [lsort -unique [lmap item $found {expr {[lindex $item 0] eq $edge ? [lindex $item 1] : [continue]}}]]
      if {[llength $active] != 1} {
        error "port_reference: no single active transition of $clock at $name ($found)"
      }
      set early {}
      set late {}
      foreach item $found {
        lassign $item from transition first last
        if {$transition eq $active} {
          lappend early $first
          lappend late $last
        }
        if {$from eq "rise" && $transition eq "rise"} {
          dict set candidates $name [list $pin $first $last]
        }
      }
      dict set latencies $name [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
    }
  }
  if {![dict size $candidates]} {
    error "port_reference: $clock reaches no upright rising-edge register at $corner"
  }

  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set ranked {}
  dict for {name item} $candidates {
    lassign $item pin early late
    lappend ranked [list [expr {abs(($early + $late) / 2.0 - $mean)}] $name $pin $early $late]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin early late
  return [list $pin $name [dict size $latencies] $mean $early $late]
}

# Every clock of the mode at both corners under the mode's case analysis, then the same registers without it.
proc ::port_reference::measure {mode} {
  variable chosen
  variable cases
  variable modes
  set blocks [block_masters]
  set clocks [dict keys [dict filter $modes value $mode]]

  foreach {value target} [dict get $cases $mode] {
    set_case_analysis $value [objects {*}$target]
  }
  set found {}
  foreach clock $clocks {
    foreach corner {SS FF} {
      set item [choose $clock $corner $blocks]
      dict set found $clock $corner $item
      dict set fall $clock $corner [upright [lindex $item 0] $clock $corner fall]
    }
  }
  foreach {value target} [dict get $cases $mode] {
    unset_case_analysis [objects {*}$target]
  }

  dict for {clock corners} $found {
    dict for {corner item} $corners {
      lassign $item pin name count mean early late
      lassign [dict get $fall $clock $corner] fall_early fall_late
      lassign [upright $pin $clock $corner rise] free_early free_late
      lassign [upright $pin $clock $corner fall] free_fall_early free_fall_late
      dict set chosen $clock $corner [dict create pin $pin rise,early [expr {$early - $free_early}] \
        rise,late [expr {$late - $free_late}] fall,early [expr {$fall_early - $free_fall_early}] \
        fall,late [expr {$fall_late - $free_fall_late}]]
      puts [format "port_reference: %s %s at %s, %d registers, mean %.1f ps, reference %s at %.1f ps, mode less flow %+.1f ps early, %+.1f ps late" \
        $mode $clock $corner $count $mean $name [expr {($early + $late) / 2.0}] [expr {$early - $free_early}] \
        [expr {$late - $free_late}]]
    }
  }
}

# The delay's own side sets the corner. An input's hold and an output's setup count from the reference's early
# arrival, the other two from its late one.
proc ::port_reference::delay {command args} {
  variable chosen
  variable modes
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [::port_reference::$command {*}$args]
  }
  if {"-min" in $args} {
    set corner FF
    set arrival [expr {$command eq "set_input_delay" ? "early" : "late"}]
  } elseif {"-max" in $args} {
    set corner SS
    set arrival [expr {$command eq "set_input_delay" ? "late" : "early"}]
  } else {
    error "port_reference: $command with a reference pin needs -min or -max: $args"
  }
  set clock [get_name [lindex [get_clocks [lindex $args [lsearch -exact $args -clock]+1]] 0]]
  if {![dict exists $modes $clock]} {
    error "port_reference: no mode measures $clock"
  }
  if {![dict exists $chosen $clock]} {
    measure [dict get $modes $clock]
  }
  set reference [dict get $chosen $clock $corner]
  lset args $at+1 [dict get $reference pin]

  # the delay is the first word that is a number and no option's value
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {[string is double -strict $word]} {
      set shift [dict get $reference [expr {"-clock_fall" in $args ? "fall" : "rise"}],$arrival]
      set value [expr {$word + ($command eq "set_input_delay" ? $shift : -$shift)}]

      # the repairs' margins on the ports, where a level sets them
      if {$command eq "set_input_delay" && $corner eq "FF" && [info exists ::input_hold_margin]} {
        set value [expr {$value - $::input_hold_margin}]
      }
      if {$corner eq "SS" && [info exists ::port_setup_margin]} {
        set value [expr {$value + $::port_setup_margin}]
      }
      lset args $index $value
      return [::port_reference::$command {*}$args]
    }
  }
  error "port_reference: no delay in $command $args"
}

# The wrapper stands only while the flow SDC is read. The routed repair stages read it before their wires, and the
# choice needs wires, so a session that has none gets placement estimates first, which the stage then replaces.
proc ::port_reference::begin {} {
  variable chosen {}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    with_output_to_variable text report_parasitic_annotation
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
      error "port_reference: no count of unannotated drivers"
    }
    if {$unannotated > [llength [get_nets *]] / 2} {
      puts "port_reference: $unannotated drivers without wires, placement estimates for the choice"
      estimate_parasitics -placement
    }
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_reference::$command
    proc ::$command {args} "::port_reference::delay $command {*}\$args"
  }
}

proc ::port_reference::end {} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::port_reference::$command ::$command
  }
}
