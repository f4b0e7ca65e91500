Partition, register-file clock pins
===================================

Run of 2026-12-22 23:55 UTC.

The tree builder takes each register file's read clock pin as an ordinary sink and the write clock gate as a gate, so
the macros were clocked with or after the registers that drive them, and every one of the 1,152 macro inputs needs
50 ps of hold. The clock pins (rclk, and the write clock gate's CLK) are now taken off before the tree and hung on it
afterwards, each on the tree net whose arrival comes nearest to the mean of its driving registers less 40 ps.

The first try hung the pins straight on tree nets. The root net's long wire made the read clocks later than the
registers (194 ps against 170 ps at SS), and hold repair added 2,131 buffers. The second gave each pin its own BUFx4
beside the macro, fed from the root net: the read clocks came 20 to 30 ps early, but the write clock still ran through
the ICGx1 and arrived 120 ps late (296.6 ps against 174.6 ps), and hold repair added 2,423 buffers. The write clock gate
is now sized to ICGx2 (LVT) and hung on the root net itself, with no buffer of its own.

::

    cts: u_tile_store.g_macro\[0\].u_sram.u_macro/rclk from clknet_0_core_clk, arrival 152.5/80.4 ps, registers 169.5/96.7 ps (SS/FF)
    cts: u_tile_store.g_macro\[0\].u_sram.u_macro/wclk from clknet_0_core_clk, arrival 166.9/85.1 ps, registers 174.6/99.9 ps (SS/FF)
    [INFO RSZ-0032] Inserted 275 hold buffers.

.. list-table::
   :header-rows: 1

   * - try
     - read clock advance at SS
     - write clock advance at SS
     - hold buffers after the tree
     - worst hold SS / FF
   * - pins on tree nets
     - -24 ps (late)
     - -93 ps (late)
     - 2,131
     - met / met
   * - own buffer from the root net
     - +16 to +32 ps
     - -112 to -126 ps
     - 2,423
     - met / met
   * - own buffer (read), ICGx2 on the root net (write)
     - +16 to +34 ps
     - +6 to +16 ps
     - 275
     - +14.5 / +10.2 ps

This advance is short of the 40 ps aimed at: the tree has three levels, and the root net is the earliest place that a
pin can go. The remaining hold is made up by buffers, well inside the 150 um2 that the floorplan allows.
