source flow/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level.settings.tcl
set build_dir build/$level
set_thread_count $thread_count

foreach lib [concat $slow_libs [list $macro_lib] $::env(FLOW_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $build_dir/3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

set ::scan_level $design_top
set ::scan_chain_file $build_dir/scan_chains.txt
if {[info exists spare_regions]} {
  source flow/spare_cells.tcl
}
source flow/scan_swap.tcl
if {$channel_script ne ""} {
  source $channel_script
}

global_placement -timing_driven -virtual_cts -density $place_density
source flow/scan_stitch.tcl
if {[info exists spare_kept_nets]} {
  foreach net $spare_kept_nets {
    $net setDoNotTouch 1
  }
}
if {[info exists scan_enable_fanout]} {
  source flow/scan_enable_tree.tcl
}
buffer_ports

# Repair split a port's fanout and hung loads straight on core_rst_n again, beside its port buffer, so every signal
# port's net is kept as buffer_ports left it. Clock ports are left to the clock tree stage.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$term getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
if {![check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose]} {
  error "place: the constraints leave endpoints or clocks open"
}
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/4_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/4_place_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 \
  > $build_dir/4_place_internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_place_drv.rpt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
