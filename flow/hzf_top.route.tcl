# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffer_pattern BUFx*_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 20
# queue macro clock pins precede the registers that drive them, since every macro input needs 50 ps of hold
set macro_clock_advance 40.0
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_gate ICGx2_ASAP7_75t_L
# With a margin of 0 or more, hold repair also pads every end that meets hold narrowly, for coupling and variation
# that sign-off does not count; that padding made up half of the top's hold buffers. The top aims just under 0,
# which leaves it out, since sign-off reads the top's hold 13 ps above the flow's own figure.
set hold_margin -0.01
# hold is repaired on global routes and on the routed wires, not on the placement estimate
set cts_hold_repair 0

# clock muxes and the scan clock inverter go beside these ports, functional clocks first
set clock_mux_ports {core_clk axi_clk link0_clk link1_clk link2_clk link3_clk scan_clk}

# the partitions' views from their routed layout
proc block_libs {corner} {
  return [list build/hzf_part/6_final_$corner.lib]
}

# routing
set route_signal_layers M2-M7
set route_clock_layers M4-M7
# With 0.15 held back, detailed routing left three to six shorts among the AXI and scan port wires in the north
# margin over partition 0 in three runs of four; 0.25 routed clean in all three of its runs.
set route_layer_adjustment 0.25
# detailed routing and extraction have cost up to 20 ps against the global routes
set route_setup_margin 10.0

# fill, in every threshold flavour, since each flavour's implant needs its own fillers
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# trees of the synchronous clocks meet at the latest one's mean, within the tolerance, by buffers at the earlier roots
set synchronous_clock_ports {core_clk axi_clk}
set tree_balance_buffer BUFx4_ASAP7_75t_L
set tree_balance_samples 40
set tree_balance_tolerance 15.0

# each link's block pin is hung after the port registers' tree, level with them at the block's flops
set hung_block_clock_ports {link0_clk link1_clk link2_clk link3_clk}
set block_latency_file build/hzf_part/6_final_SS.latency

# the scan clock's branch into each mux is delayed until both groups' flops see their shift edges together
set shift_balance_buffer BUFx2_ASAP7_75t_L
set shift_balance_tolerance 15.0

# repair rounds on the routed layout's extracted wires
set eco_rounds 2
set eco_setup_margin 10.0
set eco_hold_margin 0.0

# the scan clock's way to each clock mux is a trunk of clock buffers along the channels, one buffer every step
set scan_trunk_step 45.0
set scan_trunk_buffer BUFx12_ASAP7_75t_L
set scan_trunk_inverter INVx8_ASAP7_75t_L

# the kit's delay cells, which the platform bars, serve the hold repair: one gives 30 to 60 ps at FF, a buffer 11
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
