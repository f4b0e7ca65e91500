source flow/route_session.tcl
set_thread_count $::env(HOLD_THREADS)

read_db $::env(HOLD_ODB)
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold\d+$} [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
puts "hold classes: [llength $hold_cells] hold cells in place"

# hold cells out, to see the timing ahead of the repair
# remove_buffers with no instances takes out every buffer, the clock tree's included, so the list is checked first and
# the cell count after it.
if {$::env(HOLD_REMOVE)} {
  if {![llength $hold_cells]} {
    error "hold classes: no hold cell to remove in $::env(HOLD_ODB)"
  }
  foreach cell $hold_cells {
    if {![get_property $cell is_buffer]} {
      error "hold classes: [get_full_name $cell] is no hold buffer"
    }
  }
  set before [llength [get_cells *]]
  remove_buffers $hold_cells
  set removed [expr {$before - [llength [get_cells *]]}]
  set left [llength [lsearch -all -regexp [lmap cell [get_cells -quiet hold*] {get_full_name $cell}] {^hold\d+$}]]
  if {$removed != [llength $hold_cells] || $left} {
    error "hold classes: $removed cells removed for [llength $hold_cells] hold cells, $left hold cells left"
  }
  puts "hold classes: removed $removed hold cells, $before cells before"
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $rc_script
estimate_parasitics -placement

# worst hold path into every end under the margin, per path group
foreach corner {FF SS} {
  report_checks -path_delay min -scene $corner -format full_clock_expanded -digits 3 -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN) > $::env(HOLD_WORK)/$corner.rpt
}
puts "hold classes done"
