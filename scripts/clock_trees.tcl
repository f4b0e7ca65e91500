source scripts/flat_design.tcl

# every clock pin of a register or macro, with its cell, its early and late arrival of the rising edge and its clocks
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  set cell [get_property [get_property $pin instance] ref_name]
  puts "arrival [get_full_name $pin] $cell [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [join $clocks ,]"
}
puts "clock trees done"
