source flow/platform.tcl
set corner $::env(FLAT_CORNER)
set_thread_count 4

foreach lib [concat [corner_libs $corner] [list $macro_lib]] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# both levels' netlists, linked with the hierarchy kept so that the partitions' boundary pins can be named
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier hzf_top

# a grade's timer settings, ahead of the constraints, whose port references read arrivals
if {[info exists ::env(FLAT_HOOKS)]} {
  foreach hook $::env(FLAT_HOOKS) {
    source $hook
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts "clock period [get_property $clock name] [get_property $clock period]"
}

# parasitics, one partition copy at a time
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $::env(FLAT_PART_SPEF)
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
