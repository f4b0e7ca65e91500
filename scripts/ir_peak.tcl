source flow/platform.tcl
set level $::env(IR_LEVEL)
set mode $::env(IR_MODE)
set_thread_count 2

foreach lib [concat [corner_libs TT] [list $macro_lib]] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
if {$level eq "hzf_top"} {
  read_lef $::env(IR_PART_LEF)
  read_liberty $::env(IR_PART_LIB)
}
read_def $::env(IR_DEF)
source $rc_script

set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts "clock period [get_property $clock name] [get_property $clock period]"
}
read_spef $::env(IR_SPEF)

# activity of the mode
if {$mode eq "func"} {
  # workload activity in its peak window
  read_saif -scope $::env(IR_SAIF_SCOPE) $::env(IR_SAIF)
} else {
  # every flop toggles in half of the shift cycles
  set_power_activity -input -activity 0 -duty 0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
  set flop_outputs [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"]
  set_power_activity -pins $flop_outputs -activity 0.5 -duty 0.5
}

# The register files are counted at 3.111 pJ each per cycle, an estimate that replaces their Liberty power, at the
# mode's clock. It is written as 3.5 mW scaled from 1125 MHz, so that the 1.125 GHz figure is exactly 3.5 mW.
set macro_watts [expr {3.5e-3 * $::env(IR_CLOCK_MHZ) / 1125.0}]
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
foreach macro $macros {
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $macro_watts
}

# each partition copy draws what its own run of the mode gave
set partitions {}
if {$level eq "hzf_top"} {
  set partitions {u_part0 u_part1 u_part2 u_part3}
  foreach part $partitions {
    set_pdnsim_inst_power -inst $part -power $::env(IR_PART_WATTS)
  }
}

report_power -digits 5
report_power -instances $macros

# source of each pin's and each net's activity, a net by its driver
set pin_sources [dict create]
foreach pin [concat [get_pins *] [get_ports *]] {
  dict incr pin_sources [lindex [get_property $pin activity] 2]
}
set net_sources [dict create]
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq {}} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {$driver eq {}} {
    dict incr net_sources undriven
  } else {
    dict incr net_sources [lindex [get_property [lindex $driver 0] activity] 2]
  }
}
puts "activity pins $pin_sources"
puts "activity nets $net_sources"
puts "macros [llength $macros] at [format %.3f [expr {$macro_watts * 1e3}]] mW"
puts "partitions [llength $partitions]"

foreach net {VDD VSS} {
  if {$level eq "hzf_top"} {
    analyze_power_grid -net $net -vsrc $::env(IR_VSRC_$net) -voltage_file $::env(IR_VOLTAGE_STEM)_$net.csv
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_VOLTAGE_STEM)_$net.csv
  }
}
puts "ir peak done"
