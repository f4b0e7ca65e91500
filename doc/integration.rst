Windowren-HZF integration notes
===============================

Windowren-HZF is delivered as the hardened block ``hzf_top``, 304.0 x 191.2 um, which contains four hardened ``hzf_part``
partitions and two queue macros. It is placed on the I/O die between the draw front end on its west side and the draw
router on its east side, with the four die links entering from the north and south. The function, floorplan and budgets
are in the specification (Windowren-HZF specification), and every port, register and handshake is in the interface
specification (Windowren-HZF ports and registers).

Pins and port budgets
---------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
   * - core clock and reset, chunk intake
     - core_clk, core_rst_n, chunk_in_valid, chunk_in_ready, chunk_in_data
     - west
   * - routed chunks
     - route_out_valid, route_out_data, route_out_credit, route_out_up
     - east
   * - register slave
     - axi_clk, axi_rst_n, s_axi_*
     - north, west end
   * - test
     - scan_clk, test_mode, scan_en, scan_in, scan_out
     - north, west end
   * - links 0 and 1
     - link0_*, link1_*
     - north, over u_part0 (west) and u_part1 (east)
   * - links 2 and 3
     - link2_*, link3_*
     - south, over u_part2 (west) and u_part3 (east)

The block is timed with the following external delays, as maximum delays with a minimum of 0. Every input is driven as
by a BUFx4_ASAP7_75t_R and every output carries 5 fF. The integrator must keep the chip's wiring to the block within
these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, inputs and outputs
   * - chunk_in_*
     - core_clk
     - 356 ps
   * - route_out_*
     - core_clk
     - 444 ps, since the router is about a millimetre away
   * - linkN_valid, linkN_data, linkN_ready
     - linkN_clk
     - 450 ps
   * - s_axi_*
     - axi_clk
     - 50% of the period (888.8 ps)
   * - scan and test ports in shift and capture
     - scan_clk, falling edge for group B
     - 40% of the period (1000 ps)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - core_clk
     - 888.8 ps
     - reference
   * - axi_clk
     - 1777.6 ps
     - core_clk divided by two, rising edges aligned at the block's pins
   * - link0_clk to link3_clk
     - 1000 ps
     - asynchronous to core_clk and to each other
   * - scan_clk
     - 2500 ps
     - tester clock with a 50% duty cycle, used only while test_mode is 1

Paths between core_clk and axi_clk are timed as synchronous paths, so axi_clk must be divided from the source of
core_clk and reach the block's pins with its rising edges aligned to those of core_clk. The link clocks may have any
phase. Every reset in the block is synchronous, so all clocks must run while any reset is held.

Resets
------

The resets are core_rst_n, axi_rst_n and link0_rst_n to link3_rst_n, all active low and asynchronous at the pins. Each
has its own minimum length, given in the interface specification, section Resets (18 core cycles, 9 axi cycles and 16
link cycles). They may be asserted and released in any order.

At power-up all clocks run, every reset is held for at least its minimum length and the resets are released in any
order. Until CHECKER is written the filter sends every chunk to all four dies untested (STATUS.checker_written is 0),
because the reset value of CHECKER need not match the dies' checkerboard. Software then writes CHECKER and CTRL, waits
until STATUS.apply_pending is clear, and has each die send a clear on its link. A die's store is used once that clear's
sweep has ended (STATUS.store_valid). Until then the filter keeps every chunk for every owner, which is always safe. An
AXI reset alone returns the filter to the same state: CHECKER must be written again before any die is removed.

A core reset alone discards every chunk held in the filter (up to 128 in the queue and the chunks in the pipeline) and
every message in the link FIFOs. The front end must be reset with the core or must tolerate the loss. A link reset alone
discards that link's messages, and the die's store is used again after its next clear.

Chunks and depth messages reach the filter by different paths, so the filter orders them by clear number. The front end
writes the number of the last depth clear that it issued, modulo 256, into chunk bits 68:61, and every die sends the same
number in bits 7:0 of its clear message. A die is removed from a chunk's route mask only when the two numbers match, so a
chunk of a new frame that arrives before its die's clear has been applied is kept for that die. The front end and the
dies must never be 256 clears apart. The rest of the 59-bit tag, and bits 68:61 themselves, pass through unchanged.

Each link enters through a register stage beside its ports. linkN_ready comes from a register, and a message that is
taken is written into the die's FIFO one link cycle later. The link ports are therefore timed from registers at the top,
and their 450 ps budgets count from those registers' clock.

Router interface
----------------

The router grants credits and the filter sends a routed chunk only while it holds one. Each cycle in which
route_out_credit is high returns one credit, and the filter holds at most 255. The router has no ready and must take
every chunk for which it gave a credit.

route_out_up is low while the filter's output side is in reset and rises one cycle after the reset ends. When the router
sees it rise, it counts every credit it had given as returned and sends one credit pulse for each free buffer. It sends
no credit pulse while route_out_up is low. The router must not be reset alone while route_out_up is high. It may be
reset together with the filter's core, or while route_out_up is low.

Scan
----

The block has 38 scan chains: 8 in each partition and 6 in the top. Group A holds partitions 0 and 2 and top chains 0
to 2 and shifts on the rising edge of scan_clk. Group B holds partitions 1 and 3 and top chains 3 to 5 and shifts on the
falling edge. The top's link port registers follow their partition: links 0 and 2 are in group A, links 1 and 3 in
group B.

.. list-table::
   :header-rows: 1

   * - Chains
     - scan_in and scan_out bits
     - Group
     - Tester drives and strobes
   * - partition 0
     - 0 to 7
     - A
     - against the rising edge
   * - partition 1
     - 8 to 15
     - B
     - half a period later, against the falling edge
   * - partition 2
     - 16 to 23
     - A
     - against the rising edge
   * - partition 3
     - 24 to 31
     - B
     - half a period later, against the falling edge
   * - top 0 to 2
     - 32 to 34
     - A
     - against the rising edge
   * - top 3 to 5
     - 35 to 37
     - B
     - half a period later, against the falling edge

The separation of at least 1.0 ns between the two groups' shift edges assumes scan_clk's 50% duty cycle, so the tester
must keep the duty cycle within the margin given in the specification, section Clocks and modes. scan_en is registered
at the west end for group A on the rising edge, and group B's register takes group A's value on the following falling
edge. A change at the scan_en port after a rising edge therefore reaches group A's flops at the second rising edge after
it, and group B's half a period later, so both groups shift the same number of times and each in step with its own
tester data. The tester must set scan_en at least two scan_clk cycles before the first shift or capture edge that
depends on it, because the two registers have no reset. test_mode bypasses the reset synchronizers, so the tester drives
the resets directly. Every scan hop inverts, and the hand-off's scan chain file gives each flop's position and inversion
for pattern generation. The macros are not scanned and their enables are held off while scan_en is high.

Hand-off views
--------------

``make handoff`` writes the views of each level, ``hzf_part`` and ``hzf_top``, from its signed-off layout into
``build/handoff/<level>/``, and ``make signoff`` ends with it. Every file is named after its level, for example
``hzf_top.gds`` or ``hzf_top_SS.lib``. A view is made again only when the content of its inputs changes, and a missing or
empty view stops the target with the view's name.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``<level>.gds``
     - the finish stage's merge of the routed DEF with the cells' GDS (and the partition's at the top), as signed off
   * - DEF
     - ``<level>.def``
     - the finish stage, after fill, as signed off
   * - LEF abstract
     - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session of the level's timing views
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - ``write_timing_model`` on the routed layout with its SPEF, one corner a session, from
       ``constraints/hzf_part_views_func.sdc`` (the partition's views stage) or ``constraints/hzf_top_views_func.sdc``
   * - Verilog netlist
     - ``<level>.v``
     - the finish stage's ``write_verilog``, for simulation and equivalence
   * - Verilog netlist with supply pins
     - ``<level>_pg.v``
     - ``write_verilog -include_pwr_gnd`` on the routed layout, for chip-level LVS; cells without a signal pin (fill,
       decap and taps) are left out, as in the netlist that the block passes LVS with at sign-off
   * - SPEF
     - ``<level>.spef``
     - OpenROAD's extraction of the routed DEF (``flow/handoff_spef.tcl``), as sign-off extracts it
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_capture.sdc``
     - the mode's file in ``constraints/`` with every file that it sources folded in
   * - scan chains
     - ``<level>_scan_chains.csv``
     - ``scripts/scan_chains``, traced in the routed netlists and held against the stitch lists
   * - static IR maps
     - ``<level>_ir_<mode>_<net>.png``, func and shift, VDD and VSS
     - ``scripts/ir_map`` from the voltage files of ``scripts/ir_peak``
   * - manifest
     - ``manifest.txt``
     - ``scripts/handoff_manifest``

The timing views' SDCs of both levels hold the func mode without ``set_driving_cell``, because the timing model would count the clock
port's driving cell into every arc. The partition's keeps scan_en free on both clocks, so that the top can time its
scan-enable registers into the partition. The top's holds test_mode, scan_en and scan_clk as in the func mode, so its
Liberty has no arcs from them, and the test modes are timed with the SDC and SPEF of the block. Each corner is written
in a session of its own, because with several corners loaded the fast view takes the slow clock-to-output. The timing
model leaves out the path exceptions that have ``-through`` or ``-to``, so it can be tighter than the block's own
timing.

The ASAP7 platform has one set of extraction rules with a single model, and sign-off extracts with it at SS, TT and FF
alike, so one SPEF serves every corner. It is extracted with ``define_process_corner -ext_model_index 0`` and
``extract_parasitics -ext_model_file rcx_patterns.rules``, after ``flow/rc.tcl`` has set the platform's via resistances.
The layout tool's own extraction (``build/<level>/6_final.spef``), which the flow's timing, the Liberty views and the
IR analysis read, carries about 9% more wire capacitance than this one.

The mode SDCs are self-contained. The port budgets of the mode files count from the register clock pin nearest each
clock's mean arrival, which a procedure of the sign-off command finds on the layout. In the folded file a small
``at_mean_arrival`` procedure returns the pins that it found on the routed layout with SS and FF loaded, and the file
ends with ``set_propagated_clock [all_clocks]``. Each folded file is read back in the layout tool and must resolve to
exactly the constraints of the mode file.

The scan chain file has one row for each flop, ordered from scan_in (position 1) to scan_out.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - chain
     - chain number, the bit of scan_in and scan_out
   * - scan_in, scan_out
     - the chain's ports
   * - group
     - stagger group, A or B (``all`` in the partition's file, where every chain takes its instance's group)
   * - shift_edge
     - ``rise`` or ``fall`` of scan_clk at the block's pin; in the partition's file, the edge at its clock pins
   * - length
     - flops in the chain
   * - scan_out_inverted
     - 1 where scan_out gives the complement of the bit shifted in at scan_in
   * - position, instance, cell
     - the flop, by its hierarchical instance name (``u_part0/...`` for the partitions' flops at the top)
   * - inverted
     - 1 where the flop's output holds the complement of the bit shifted in at scan_in

The IR maps show the static drop at 1.25 times peak power, from blue for no drop to full red at the level's share of the
limit (0.6% for the partition, 2.4% for the top). ``scripts/ir_peak`` is run again whenever its inputs change, and it
fails on a rail over its limit, so no map is drawn from a failing run. The manifest gives for each view its sha256
checksum, its size, the commit that made it and whether the tree was clean, with the commit of the run that wrote it.

The register-file macro's own views come from the ASAP7 kit and are not part of the hand-off. Its Liberty view is typical
only, so timing and power that rest on it are estimates.

Power
-----

The block is fed from a bump array at 50 um pitch over its whole area, with VDD and VSS alternating in a checkerboard. The
centred grid over the die holds 24 bumps (6 columns at x = 17 + 50 i um and 4 rows at y = 12 + 50 j um), with VDD where
i + j is even. The top carries power on M8 and M9 and feeds the partitions' M6 supply pins. The chip's bump grid must
land on these positions, or the top's grid is rebuilt for the chip's own bump positions. The block's static drop
limit is 3% of the supply at 1.25 times its peak power, of which 2.4% is the top's share and 0.6% the partitions'.

Status
------

The figures that the block has reached, and what is not yet signed off, are listed in the README.
