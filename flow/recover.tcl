source flow/route_session.tcl
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
if {![info exists constraints_after_wires]} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
source $rc_script
define_process_corner -ext_model_index 0 X
read_spef $build_dir/6_eco_wires.spef
read_constraints_after_wires
write_verilog $build_dir/6_recover_before.v

set block [ord::get_db_block]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "recover: before, setup %.1f ps, hold %.1f ps" $setup $hold]

# the slack of every path through a cell, from its outputs
proc cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
  }
  return $slack
}

# Low and super-low threshold cells of the data paths go back to the regular threshold, which has the same footprint,
# so the routed wires stay as they are. Cells on a clock net are left out (by type or by the tree's names, since a
# buffer added into a tree by name carries a signal net), registers too, since their clock pin's load is part of the
# tree's balance. Rounds take the cells with the most slack first, and a round's swaps that leave a path under the
# margin are taken back.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour] || [$inst isDoNotTouch]} {
    continue
  }
  set clock_net 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]])} {
      set clock_net 1
    }
  }
  if {$clock_net || [string match clkbuf* [$inst getName]]} {
    continue
  }
  if {[[ord::get_db] findMaster ${stem}R] ne "NULL"} {
    lappend candidates [list $inst $master ${stem}R]
  }
}
puts "recover: [llength $candidates] low and super-low threshold cells off the clock nets"

set floor [expr {min($setup, $recover_setup_margin) - 0.05}]
set swapped 0
foreach threshold $recover_thresholds {
  set round {}
  foreach candidate $candidates {
    lassign $candidate inst master regular
    if {[[$inst getMaster] getName] eq $master && [cell_slack $inst] >= $threshold} {
      replace_cell [$inst getName] $regular
      lappend round $candidate
    }
  }
  set taken_back 0
  while {[worst_slack -max] < $floor} {
    set undone 0
    foreach candidate $round {
      lassign $candidate inst master regular
      if {[[$inst getMaster] getName] eq $regular && [cell_slack $inst] < $floor + 10.0} {
        replace_cell [$inst getName] $master
        incr undone
      }
    }
    incr taken_back $undone
    if {!$undone} {
      # a swap can slow a late path through the load it puts on a shared net, so the whole round is taken back
      foreach candidate $round {
        lassign $candidate inst master regular
        if {[[$inst getMaster] getName] eq $regular} {
          replace_cell [$inst getName] $master
          incr taken_back
        }
      }
      if {[worst_slack -max] < $floor} {
        error "recover: setup is [worst_slack -max] ps after taking back the round at $threshold ps"
      }
    }
  }
  incr swapped [expr {[llength $round] - $taken_back}]
  puts [format "recover: round at %.0f ps, %d swapped, %d taken back, setup %.1f ps" $threshold [llength $round] \
    $taken_back [worst_slack -max]]
}

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "recover: after, %d cells to the regular threshold, setup %.1f ps, hold %.1f ps" $swapped $setup_after \
  $hold_after]
if {$hold_after < min($hold, 0.0)} {
  error "recover: hold is $hold_after ps after the swaps"
}

report_checks -path_delay max -group_path_count 20 -format end > $build_dir/6_recover_ends.rpt
write_db $build_dir/6_recover.odb
write_verilog $build_dir/6_recover.v
