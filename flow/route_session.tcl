source flow/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level.settings.tcl
source flow/$level.route.tcl
set build_dir build/$level
set_thread_count $thread_count

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] [list $macro_lib] [block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# a level that sets hold_pad_met_ends to 0 has hold repair leave the ends that meet the margin alone
source tools/hold_repair.tcl
if {![info exists hold_pad_met_ends]} {
  set hold_pad_met_ends 1
}

# Hold repair. A level may name delay cells that the platform bars everywhere else; they are freed for this repair
# alone, so that one cell stands where a chain of buffers would.
proc repair_hold {margin} {
  set freed [expr {[info exists ::hold_delay_cells] && [llength $::hold_delay_cells]}]
  if {$freed} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
  repair_timing -hold -hold_margin $margin {*}[hold_repair_options $::hold_pad_met_ends]
  if {$freed} {
    set_dont_use [get_lib_cells $::hold_delay_cells]
  }
}

# A level whose port budgets count from a reference register reads its constraints once the wires are known, so that
# the register is chosen on them.
proc read_constraints_after_wires {} {
  if {[info exists ::constraints_after_wires]} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
}

# extraction of the routed wires, scaled as the level's wire model is, and read back
proc read_wires {file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  if {[llength [info procs adjust_spef]]} {
    adjust_spef $file
  }
  read_spef $file
}
