source flow/platform.tcl
set_thread_count $::env(CLEAR_THREADS)

# libraries and views at SS, the partition by its own timing view
foreach lib [concat [corner_libs SS] [list $macro_lib $::env(CLEAR_PART_LIB)]] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_lef $::env(CLEAR_PART_LEF)

read_verilog $::env(CLEAR_TOP_NETLIST)
link_design hzf_top

read_spef $::env(CLEAR_SPEF)
report_parasitic_annotation

# the mode's constraints as sign-off reads them, with its corner named and every real clock propagated
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::$name $value
  set ::env($name) $value
}
source $::env(CLEAR_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port references above asked for arrivals, after which the timer keeps each net's reduced model. The SPEF is
# read again so that every net is timed on its extracted wires, as sign-off does.
read_spef $::env(CLEAR_SPEF)

foreach clock [all_clocks] {
  puts "clock period [get_property $clock name] [get_property $clock period]"
}

# worst setup into each endpoint, as sign-off's slack table lists them
foreach path [find_timing_paths -path_delay max -group_path_count 10000000] {
  puts [format "endpoint %s %.4f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
          [get_full_name [get_property $path startpoint]]]
}

# the clear's own paths, one for each counter flop
set clear [get_pins $::env(CLEAR_START)]
if {![llength $clear]} {
  error "counter clear: no pin $::env(CLEAR_START)"
}
set paths [find_timing_paths -path_delay max -from $clear -group_path_count 100000 -endpoint_path_count 1 \
             -sort_by_slack]
foreach path $paths {
  puts [format "clear %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {[llength $paths]} {
  report_checks -path_delay max -from $clear -to [get_property [lindex $paths 0] endpoint] \
    -format full_clock_expanded -digits 4
}
puts "counter clear done"
