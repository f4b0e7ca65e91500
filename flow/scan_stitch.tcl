set block [ord::get_db_block]

# chains and their groups
if {$::scan_level eq "hzf_top"} {
  set chain_groups {32 A 33 A 34 A 35 B 36 B 37 B}
} else {
  set chain_groups {0 all 1 all 2 all 3 all 4 all 5 all 6 all 7 all}
}

proc scan_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_centroid {insts} {
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $insts {
    lassign [scan_center [$inst getBBox]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

proc scan_distance {from to} {
  lassign [scan_center $from] x0 y0
  lassign [scan_center $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc scan_property {inst name} {
  set property [odb::dbStringProperty_find $inst $name]
  if {$property eq "NULL"} {
    error "scan stitch: [$inst getName] has no $name, so it was not swapped by scan_swap.tcl"
  }
  return [$property getValue]
}

# scan flops by group and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan stitch: [$inst getName] is already stitched"
  }
  dict lappend flops [scan_property $inst scan_group] [list [scan_property $inst scan_clock] {*}[scan_center [$inst getBBox]] $inst]
}

# every chain starts and ends on a flop of its group's core clock, so that scan_in and scan_out relate to core_clk
# alone in the functional mode; the link-domain flops go inside the chains. At the top the clock of a flop is named by
# its clock mux, and the group's core mux is the one with the most flops.
set ::scan_end_clock core_clk

proc scan_can_start {inst} {
  return [expr {$::scan_end_clock eq "" || [scan_property $inst scan_clock] eq $::scan_end_clock}]
}

# a chain may end neither on a synchronizer's first stage nor on a net that already drives a port
proc scan_can_end {inst} {
  if {[string match "*stage1*" [$inst getName]] || ![scan_can_start $inst]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [$net getBTermCount] == 0}]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc scan_hilbert_index {x y} {
  set index 0
  for {set step 512} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set chain_file [expr {[info exists ::scan_chain_file] ? $::scan_chain_file : "build/$::scan_level/scan_chains.txt"}]
file mkdir [file dirname $chain_file]
set chain_list [open $chain_file w]
puts $chain_list "# written by flow/scan_stitch.tcl: chain position instance group inverted"

# order each group by clock, then along a hilbert curve whose ends lie on the north edge, so that
# every piece of the order is compact and clusters are entered once
foreach group [lsort -unique [dict values $chain_groups]] {
  if {![dict exists $flops $group]} {
    error "scan stitch: group $group has no scan flops"
  }
  set order {}
  if {$::scan_level eq "hzf_top"} {
    set counts {}
    foreach flop [dict get $flops $group] {
      dict incr counts [lindex $flop 0]
    }
    set ::scan_end_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  }
  foreach clock [lsort -unique [lmap flop [dict get $flops $group] {lindex $flop 0}]] {
    set members [lsearch -all -inline -index 0 [dict get $flops $group] $clock]
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_high [tcl::mathfunc::max {*}$ys]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, $y_high - [tcl::mathfunc::min {*}$ys]) + 1}]
    set keyed {}
    foreach flop $members {
      lassign $flop clock x y inst
      set grid_x [expr {int(1023.0 * ($x - $x_low) / $span)}]
      set grid_y [expr {int(1023.0 * ($y_high - $y) / $span)}]
      lappend keyed [list [scan_hilbert_index $grid_x $grid_y] $inst]
    }
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend order [lindex $entry 1]
    }
  }

  # each synchronizer's second stage follows its first, so the first stage feeds only its own pair
  set partners {}
  foreach inst $order {
    set base [regsub {\$.*} [$inst getName] {}]
    if {[string match "*stage1*" $base]} {
      dict set partners [regsub {stage1} $base {stage2}] $inst
    }
  }
  set second_stages {}
  set followers {}
  foreach inst $order {
    set base [regsub {\$.*} [$inst getName] {}]
    if {[dict exists $partners $base]} {
      dict set second_stages [dict get $partners $base] $inst
      dict set followers $inst 1
    }
  }
  set paired {}
  foreach inst $order {
    if {[dict exists $followers $inst]} {
      continue
    }
    lappend paired $inst
    if {[dict exists $second_stages $inst]} {
      lappend paired [dict get $second_stages $inst]
    }
  }

  # flops of other clocks go in pieces of at most half a chain into the middle of the chains whose share of the
  # end clock's flops lies nearest to them, so that the cuts below fall among end-clock flops
  set chains [dict keys [dict filter $chain_groups value $group]]
  set total [llength $paired]
  set outer {}
  set inner {}
  foreach inst $paired {
    if {[scan_can_start $inst]} {
      lappend outer $inst
    } else {
      lappend inner $inst
    }
  }
  if {[llength $inner] > 0} {
    if {[llength $outer] == 0} {
      error "scan stitch: group $group has no $::scan_end_clock flops to start and end its chains"
    }
    set chain_count [llength $chains]
    set lengths {}
    set used 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set length [expr {($total - $used + $chain_count - $index - 1) / ($chain_count - $index)}]
      lappend lengths $length
      incr used $length
    }
    set piece_length [expr {[tcl::mathfunc::min {*}$lengths] / 2}]
    set piece_count [expr {([llength $inner] + $piece_length - 1) / $piece_length}]
    if {$piece_count > $chain_count} {
      error "scan stitch: [llength $inner] flops of other clocks do not fit inside $chain_count chains"
    }

    lassign [scan_centroid $inner] inner_x inner_y
    set distances {}
    for {set index 0} {$index < $chain_count} {incr index} {
      set first [expr {$index * [llength $outer] / $chain_count}]
      set last [expr {($index + 1) * [llength $outer] / $chain_count - 1}]
      lassign [scan_centroid [lrange $outer $first $last]] share_x share_y
      lappend distances [list $index [expr {abs($share_x - $inner_x) + abs($share_y - $inner_y)}]]
    }
    set carriers [lsort -integer [lmap entry [lrange [lsort -real -index 1 $distances] 0 $piece_count-1] {lindex $entry 0}]]

    # a piece or a half never ends on a synchronizer's first stage, whose second stage follows it
    set pieces {}
    set first 0
    for {set index 0} {$index < $piece_count} {incr index} {
      set last [expr {($index + 1) * [llength $inner] / $piece_count - 1}]
      while {$last < [llength $inner] - 1 && [string match "*stage1*" [[lindex $inner $last] getName]]} {
        incr last
      }
      lappend pieces [lrange $inner $first $last]
      set first [expr {$last + 1}]
    }

    set paired {}
    set next 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set piece {}
      if {[set carrier [lsearch $carriers $index]] >= 0} {
        set piece [lindex $pieces $carrier]
      }
      set count [expr {$index == $chain_count - 1 ? [llength $outer] - $next : [lindex $lengths $index] - [llength $piece]}]
      set half [expr {$next + $count / 2}]
      while {$half < $next + $count - 1 && [string match "*stage1*" [[lindex $outer [expr {$half - 1}]] getName]]} {
        incr half
      }
      lappend paired {*}[lrange $outer $next $half-1] {*}$piece {*}[lrange $outer $half [expr {$next + $count - 1}]]
      set next [expr {$next + $count}]
    }
  }

  # cut into chains of equal length
  set start 0
  foreach chain $chains {
    set remaining_chains [expr {[llength $chains] - [lsearch $chains $chain]}]
    set end [expr {$start + ($total - $start + $remaining_chains - 1) / $remaining_chains - 1}]
    if {$remaining_chains == 1} {
      set end [expr {$total - 1}]
      set last $end
      while {$last >= $start && ![scan_can_end [lindex $paired $last]]} {
        incr last -1
      }
      if {$last < $start} {
        error "scan stitch: chain $chain has no flop that may end it"
      }
      set paired [linsert [lreplace $paired $last $last] end [lindex $paired $last]]
    } else {
      set target $end
      for {set step 1} {![scan_can_end [lindex $paired $end]] || ![scan_can_start [lindex $paired $end+1]]} {incr step} {
        set end [expr {$target + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        if {$step > 64 || $end <= $start || $end >= $total - 1} {
          error "scan stitch: no flop near position [expr {$target - $start + 1}] may end chain $chain"
        }
      }
    }
    set members [lrange $paired $start $end]
    set start [expr {$end + 1}]

    # stitch
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set position 0
    set wire 0
    set lockups 0
    set previous [$scan_in getBBox]
    set launch NULL
    foreach inst $members {
      incr position

      # a hop between two clock roots goes through a lockup latch on the launching clock, because
      # their trees are not balanced against each other in shift
      if {$launch ne "NULL" && [scan_property $launch scan_clock] ne [scan_property $inst scan_clock]} {
        regexp {_(R|L|SL)$} [[$launch getMaster] getName] -> vt
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_${chain}_$position" 0 [$launch getModule]]
        $latch setLocation {*}[$launch getLocation]
        $latch setPlacementStatus PLACED
        foreach pin {CLK VDD VSS} {
          set launch_net [[$launch findITerm $pin] getNet]
          if {$launch_net ne "NULL"} {
            [$latch findITerm $pin] connect $launch_net
          }
        }
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }

      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst]
      puts $chain_list "$chain $position [string map {\\ {}} [$inst getName]] $group [expr {$position % 2}]"
      incr wire [scan_distance $previous [$inst getBBox]]
      set previous [$inst getBBox]
      set launch $inst
    }

    # the port's tie is taken off and the last flop drives it
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$tie_net ne "NULL"} {
      set driver [$tie_net getFirstOutput]
      if {[$tie_net getBTermCount] > 0 || [$tie_net getITermCount] > ($driver ne "NULL")} {
        break
      }
      odb::dbNet_destroy $tie_net
      if {$driver eq "NULL"} {
        break
      }
      set tie [$driver getInst]
      set tie_master [[$tie getMaster] getName]
      if {[string match "BUF*" $tie_master]} {
        set tie_net [[$tie findITerm A] getNet]
      } elseif {[string match "TIE*" $tie_master]} {
        set tie_net NULL
      } else {
        error "scan stitch: scan_out\[$chain\] was driven by [$tie getName] ($tie_master), not by a tie"
      }
      odb::dbInst_destroy $tie
    }
    incr wire [scan_distance $previous [$scan_out getBBox]]
    puts [format "scan stitch: chain %d group %s %d flops %.1f um %d lockup latches" $chain $group [llength $members] [ord::dbu_to_microns $wire] $lockups]
  }
}
close $chain_list
