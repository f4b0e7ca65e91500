source flow/route_session.tcl

# the spliced layout, read from its DEF: no filler step and no placement, so the base layers stay release 2.1's
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef] $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $build_dir/6_metal.def
set ::clock_tree_built 1
source $rc_script
global_connect

set antenna_count [check_antennas -report_file $build_dir/6_final_antenna.rpt]
puts "metal finish: $antenna_count antenna violations"
if {$antenna_count} {
  error "metal finish: $antenna_count antenna violations"
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
if {[llength [info procs adjust_spef]]} {
  adjust_spef $build_dir/6_final.spef
}
read_spef $build_dir/6_final.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {SS FF} {
  report_checks -path_delay min_max -scene $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_drv.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/6_final_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/6_final_hold_ends.rpt

# every net of the change, at the slow corner for setup and the fast one for hold
set report [open $build_dir/6_metal_paths.rpt w]
puts $report "# written by flow/eco_metal_finish.tcl: worst setup (SS) and hold (FF) through each net of the change, ps,\
  with the endpoint of each"
foreach {name pin net_name} $metal_change {
  dict set change_nets [string trimleft $net_name +] 1
}
foreach name [lsort [dict keys $change_nets]] {
  set fields {}
  foreach {delay scene} {max SS min FF} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scene $scene -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend fields [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    } else {
      lappend fields - -
    }
  }
  puts $report [format "%-32s %8s %-44s %8s %s" $name {*}$fields]
}
close $report
