# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffer_pattern BUFx*_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 20
# macro clock pins precede the registers that drive them, since every macro input needs 50 ps of hold
set macro_clock_advance 40.0
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_gate ICGx2_ASAP7_75t_L
set hold_margin 10.0
set clock_mux_ports {}
# root buffers stay off the rows between the macro pairs
set root_buffer_above_macros 1

proc block_libs {corner} {
  return {}
}

# routing
set route_signal_layers M2-M6
set route_clock_layers M4-M6
set route_layer_adjustment 0.25
# a margin of 10 ps at global route left three markers at a register file pin after detailed routing
set route_setup_margin 0.0

# fill, in every threshold flavour, since each flavour's implant needs its own fillers
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# repair rounds on the routed layout's extracted wires
set eco_rounds 2
set eco_setup_margin 0.0
# Sign-off read the partition's hold 4 ps below these extracted wires (the scan inputs into the first flop of each
# chain), and flat timing reads hold inside the block 4 to 6 ps worse again, so hold is repaired up to the margin here.
set eco_hold_margin $hold_margin
