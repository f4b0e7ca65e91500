source flow/route_session.tcl
set_thread_count $::env(CORRELATION_THREADS)

# the budgets as sign-off reads them, without the repairs' margins
unset -nocomplain input_hold_margin port_setup_margin

read_db $::env(CORRELATION_ODB)
source $rc_script
read_spef $::env(CORRELATION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

# worst setup at SS into each of sign-off's endpoints; the scan clock's paths there keep far more
set input [open $::env(CORRELATION_ENDPOINTS)]
foreach endpoint [split [string trim [read $input]] \n] {
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} {
    set pins [get_ports -quiet $endpoint]
  }
  if {![llength $pins]} {
    puts "endpoint $endpoint missing"
    continue
  }
  set path [find_timing_paths -path_delay max -to $pins -sort_by_slack -scene SS]
  if {![llength $path]} {
    puts "endpoint $endpoint unconstrained"
    continue
  }
  puts [format "endpoint %s %.3f" $endpoint [get_property [lindex $path 0] slack]]
}
close $input
puts "setup correlation done"
