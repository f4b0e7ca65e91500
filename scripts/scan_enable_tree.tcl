source flow/route_session.tcl
set_thread_count 2
unset -nocomplain input_hold_margin port_setup_margin
read_db $::env(TREE_ODB)
source $rc_script
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# each group's enable from its register to the scan enable pins of its flops and partitions, at SS and FF; the
# hand-over into group B's register is a path of sign-off's, not of the tree
set block [ord::get_db_block]
foreach group {a b} {
  set register [get_cells -quiet "u_scan_enable_${group}.scan_en_registered*"]
  if {![llength $register]} {
    error "scan enable tree: no register of group $group"
  }
  set clock_pin [get_pins -of_objects $register -filter "direction == input && name == CLK"]
  set output [get_pins -of_objects $register -filter "direction == output"]
  foreach corner {SS FF} {
    set clock_arrival ""
    set times {}
    foreach path [find_timing_paths -path_delay max -from $clock_pin -scene $corner -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $path endpoint]]
      if {![regexp {/(SE|scan_en)$} $pin]} {
        continue
      }
      lappend times [list $pin [get_property $path arrival]]
    }
    if {![llength $times]} {
      error "scan enable tree: group $group reaches no scan enable pin at $corner"
    }
    set arrivals [lmap entry $times {lindex $entry 1}]

    # the register's own clock arrival on the same launch, from the path's clock section
    with_output_to_variable text [list report_checks -path_delay max -from $clock_pin -scene $corner \
      -format full_clock_expanded -digits 3]
    set name [get_full_name $clock_pin]
    if {![regexp "(-?\[0-9.\]+) \[v^\] [string map {[ \\[ ] \\] $ \\$ . \\.} $name] " $text -> clock_arrival]} {
      error "scan enable tree: no clock arrival at $name in the path report"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "tree %s %s: %d sinks, insertion from the register's clock %.1f to %.1f ps, spread %.1f ps" $group \
      $corner [llength $times] [expr {$low - $clock_arrival}] [expr {$high - $clock_arrival}] [expr {$high - $low}]]
  }
}
puts "scan enable tree done"
