source flow/route_session.tcl
# a level may end its repair with a stage of its own ahead of this one
read_db $build_dir/[expr {[info exists finish_start] ? $finish_start : "6_eco"}].odb
set ::clock_tree_built 1
if {![info exists constraints_after_wires]} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
source $rc_script

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks
set antenna_count [check_antennas -report_file $build_dir/6_final_antenna.rpt]
puts "finish: $antenna_count antenna violations"

# the router's patches are lost once the design is extracted, so the layout is written first
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# a level whose wire model is scaled to sign-off's scales its extraction the same way
if {[llength [info procs adjust_spef]]} {
  adjust_spef $build_dir/6_final.spef
}
read_spef $build_dir/6_final.spef
read_constraints_after_wires

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {SS FF} {
  report_checks -path_delay min_max -scene $corner -format slack_only
  report_clock_skew -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_drv.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/6_final_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/6_final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/6_final_paths.rpt
