Windowren-HZF integration notes
===============================

Windowren-HZF is delivered as the hardened block ``hzf_top``, 301.0 x 189.0 um, which contains four hardened
``hzf_part`` partitions and two queue macros. It is placed on the I/O die between the draw front end on its west side
and the draw router on its east side, with the four die links entering from the north and south. The function, floorplan
and budgets are in the specification (Windowren-HZF specification), and every port, register and handshake is in the
interface specification (Windowren-HZF ports and registers).

Changes in release 1.2
----------------------

Release 1.2 adds a per-die filter bypass, CTRL[7:4] (die_bypass), made as an ECO on release 1.1's routed top. The
partitions, the ports, their pins and budgets, the outline, the clock trees and the power grid are those of 1.1, and no
cell of 1.1 moved or changed size. What changes for the integrator:

* CTRL bits 7 to 4 now read back what was written, where 1.1 read 0. Software that writes CTRL with those bits set
  bypasses the filter for the matching dies (Windowren-HZF ports and registers, Registers).
* s_axi_wdata[7:5] are read, each through a new port buffer (BUFx2), so their input capacitance is that of the other
  AXI data inputs. The Liberty views give the pins' new capacitance.
* Top scan chain 1 (scan_in[33] and scan_out[33]) holds seven more flops, 331 in all, and its scan_out inversion
  changes, because each hop inverts. The hand-off's scan chain file gives the new order. The other 37 chains are
  unchanged.
* Every hand-off view of the top is written again from the ECO'd layout. The partition's views are those of 1.1.

The 1.25 GHz grade
------------------

Release 2.0 adds a speed grade at 1.25 GHz for I/O dies binned at the faster rate. It carries release 1.2's function,
die bypass included, and drops into the same place as the 1.125 GHz block: the same outline (301.0 x 189.0 um), ports,
pin positions and pin order, bumps and power grid, and the same partition outline. Both levels are laid out anew, so
placement, clock trees and netlists differ from release 1.2's. What changes for the integrator:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz (release 1.2)
     - 1.25 GHz (release 2.0)
   * - core_clk
     - 888.8 ps
     - 800 ps
   * - axi_clk, core_clk divided by two
     - 1777.6 ps (562.5 MHz)
     - 1600 ps (625 MHz)
   * - register slave budget, inputs and outputs
     - 888.8 ps
     - 800 ps (50% of the period)
   * - scan ports in func
     - 355.5 ps
     - 320 ps
   * - chunk intake, routed chunks, links, test modes
     - 356, 444, 450, 1000 ps
     - the same
   * - minimum reset lengths, core / AXI / link
     - 18 core, 9 AXI, 16 link cycles, with the rules in link and core cycles of section Resets
     - 20 core, 10 AXI, 16 link cycles (16.0, 16.0 and 16 ns), with the same rules
   * - power at the workload (TT), partitions included
     - 171.8 mW, of which the four partitions 39.8 mW each
     - 188.6 mW, of which the four partitions 43.6 mW each
   * - hand-off views
     - ``build/handoff/hzf_part``, ``build/handoff/hzf_top``
     - ``build/handoff/hzf_part_1250``, ``build/handoff/hzf_top_1250``

The views of both grades carry the module names (``hzf_top.gds``, ``hzf_top_SS.lib`` and so on), so a chip flow takes
one grade's folder in place of the other's. The scan chains hold the same flops in each chain, in another order, and
each grade's chain file gives its own. The grade's clock insertion at each clock pin is in its Liberty views and below.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Mode
     - Insertion, mean, SS / FF
     - Skew, SS / FF
   * - core_clk
     - func
     - 396.1 / 234.2 ps
     - 108.2 / 71.5 ps
   * - axi_clk
     - func
     - 422.3 / 241.8 ps
     - 6.1 / 3.6 ps
   * - link0_clk to link3_clk
     - func
     - 209.4 to 211.9 / 119.1 to 121.9 ps
     - 12.4 to 18.8 / 9.2 to 13.0 ps
   * - scan_clk, group A (rising edge)
     - shift, capture
     - 544.1 / 317.6 ps
     - 42.5 / 38.0 ps
   * - scan_clk, group B (falling edge)
     - shift, capture
     - 575.7 / 335.9 ps
     - 95.8 / 71.8 ps

The figures are those of ``scripts/clock_trees`` on release 2.0's routed layouts (run "Release 2.0 sign-off"), and
release 2.1's are given under Changes in release 2.1. In release 2.0 the core skew includes the useful skew that the
grade's top gives its credit register (earlier), its occupancy counter and counters (later), each within sign-off's
40 ps of port skew (specification, Speed grade at 1.25 GHz). Release 2.1 keeps only the credit register's.

The minimum reset lengths of the grade keep twice the need in time, rounded up to whole cycles (specification, Speed
grade at 1.25 GHz, Minimum reset lengths). A chip that runs both grades from one reset sequencer can use the grade's
lengths for both.

Changes in release 2.1
----------------------

Release 2.1 is the next release of the 1.25 GHz grade. It keeps the grade's outline, ports, pin positions and pin
order, bumps, power grid, partition outline, clocks, budgets, minimum reset lengths and function, so nothing changes
at the pins, and the hand-off folders stay ``build/handoff/hzf_part_1250`` and ``build/handoff/hzf_top_1250``. Both
levels are laid out again, so placement, clock trees, netlists and every view differ from release 2.0's. What changes
for the integrator:

* The grade's top RTL differs from release 1.2's in structure only. It adds ten registers (credit_held,
  queue_nonempty and one low-half flag for each of the eight counters) and forms several counts ahead of the signals
  that choose them. Every output of the top equals release 1.2's in every cycle from a common reset, which the grade's
  equivalence proof shows by induction over every register pair (specification, Speed grade at 1.25 GHz, Registers of
  release 2.1), so a chip simulation of release 1.2's RTL stands for the grade. The grade's netlist is checked against
  the grade's own RTL.
* The added registers are scan flops on group B's top chains, and capture forms their next values from whatever shift
  left in them, so test patterns must be generated from the grade's own netlist and scan chain file. Functional
  operation resumes after a core reset, as before.
* The top carries 111 spare cells for later metal-only changes, 37 in each of three placement regions (x1 y1 x2 y2 in
  um from the die's south-west corner): the west intake (2.16 60.0 14.16 85.0), the spine (150.0 88.5 200.0 100.5) and the
  east strip (274.0 10.0 298.0 35.0). Their inputs are tied low and their outputs left open. Each region's four spare
  flip-flops are scan flops on the top chains of its stagger group, A in the west and B in the spine and the east
  strip, with their data input tied low. The mix of cells is in the specification (Speed grade at 1.25 GHz, Spare
  cells).
* Each stagger group's scan enable is a buffer tree of BUFx4 and BUFx12f cells, named ``scan_enable_<group>_*``, and
  the credit register's hold cell is a fixed HB4xp67. A chip flow that reads the netlist must not remove or resize
  them.

The figures below changed with the new layouts. Every other figure of the grade in these notes is release 2.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - power at the workload (TT), partitions included
     - 188.6 mW, of which the four partitions 43.6 mW each
     - 188.6 mW, of which the four partitions 43.5 mW each
   * - core_clk at the top, insertion, mean, SS / FF
     - 396.1 / 234.2 ps
     - 411.5 / 242.0 ps
   * - core_clk at the top, skew, SS / FF
     - 108.2 / 71.5 ps
     - 94.7 / 65.8 ps
   * - scan_clk, group A, insertion, mean, SS / FF
     - 544.1 / 317.6 ps
     - 565.2 / 329.3 ps
   * - scan_clk, group B, insertion, mean, SS / FF
     - 575.7 / 335.9 ps
     - 585.2 / 340.4 ps
   * - stagger of the shift edges, SS / FF
     - 1052.0 / 1123.6 ps
     - 1085.7 / 1139.4 ps
   * - flops in top chains 0 to 2 (group A) / 3 to 5 (group B)
     - the flops of release 1.2's chains, in another order
     - 328, 328, 328 (A) and 309, 308, 308 (B)
   * - static IR at 1.25 x peak, func, VDD / VSS (estimate)
     - 1.086% / 1.154%
     - 1.075% / 1.129%

The figures of release 2.1 are those of the run "Release 2.1 sign-off". Both gaps of the stagger and the allowed duty
cycle of scan_clk of each released top are given under Scan.

Changes in release 2.2
----------------------

Release 2.2 adds two STATUS bits to the 1.25 GHz grade, made as an ECO on release 2.1's routed top. Four registers
and their gates are added among release 2.1's cells, which keep their places and sizes, and the outline, ports, pins,
pin order, bumps, power grid, partitions, clocks, budgets and minimum reset lengths stay release 2.1's. Every other
cycle behaviour at every port is release 2.1's.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Name
     - Meaning
   * - 10
     - idle
     - no chunk is inside the filter, as of the core cycle that ends at the edge at which the read address is taken
   * - 11
     - idle_present
     - 1 on every STATUS read of release 2.2, 0 on release 2.1 and on release 1.2

Idle lags the other STATUS flags by two core cycles, because its terms are carried across the block by two registers
each. The other flags show the core cycle that ends at the edge at which s_axi_rdata is loaded, one axi cycle after the
address edge. Idle follows the core and not the AXI reset, and reads 1 once a core reset has emptied the filter. After
a core reset alone STATUS reads 0x00000E00 until the dies' clears set sweep_busy. The exact rules are in the interface specification (Windowren-HZF ports and registers, Registers and
Concurrent requests).

A driver uses the bits as follows.

1. It reads STATUS once and checks idle_present. At 0 the part is release 2.1 or older and has no idle bit, so the
   driver must not poll bit 10 and keeps the method it used before.
2. It stops the front end, so that no chunk is offered, and only then polls STATUS until idle reads 1. A chunk taken
   at the edge at which a read's address is taken is not yet seen by that read.
3. Once idle reads 1, the router has sampled the last routed chunk, and the front end's clocks can be stopped or the
   links powered down.
4. A read whose address is taken 10 or more core cycles after the last chunk was taken finds the pipeline empty, so
   idle at 0 then means chunks in the queue. If it stays 0, the filter is stalled on credits. A filter with no work
   reads 1.

The ECO adds cells, so every mask from the base layers up differs from release 2.1's. Release 2.1's 111 spare cells
stay unused. The cells added and removed and the nets routed again are listed in the ECO's record
(``build/hzf_top_1250_eco/eco_cells.txt``).

``make handoff`` writes release 2.2's views under the module name hzf_top in ``build/handoff/hzf_top_1250_eco``. Its
partition is release 2.1's, whose views stay in ``build/handoff/hzf_part_1250``.

The four new registers are scan flops stitched beside release 2.1's flops on their groups' top chains, so top chain 0
grows to 331 flops and chain 3 to 310, and the hand-off's scan chain file gives the order. Test patterns must be
generated from release 2.2's netlist. A chip simulation needs the grade's sources with ``eco/status_idle.patch``
applied to see bits 10 and 11.

Changes in release 3.2
----------------------

Release 3.2 corrects the register slave's reset in every top: release 1.2's, the grade's releases 2.1 and 2.2 and the
compact derivative's. s_axi_bvalid and s_axi_rvalid are low from the assertion of axi_rst_n, with no clock edge, for as
long as it is low, in every mode. Earlier releases held a waiting response high at the assertion and at the first two
axi edges of the reset (the first edge in the test modes), and could raise a valid inside the reset for a transaction
taken at the edge before it. Each valid is now its response register masked by the axi_rst_n pin, and the hand-off
constraints declare the path from the pin to both valids false (section Ports and budgets). Every other cycle behaviour
at every port is unchanged, and so are the ports, pins, pin order, dies, bumps, power grid, clocks, budgets and minimum
reset lengths.

The partitions are unchanged, and their views are byte for byte those of release 3.1. Every top is built again from
its sources: release 1.1's top with release 1.2's die bypass added by its ECO, release 2.1's top, release 2.2's top as
an ECO on release 2.1's (section Changes in release 2.2) and the compact top. Their netlists, placement, clock trees,
scan chain order, SPEF, Liberty views and GDS differ from earlier releases, so a chip flow takes all the views of a top
together, and test patterns must be generated from release 3.2's netlists and scan chain files.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (hzf_top_eco)
     - Release 2.1 (hzf_top_1250)
     - Release 2.2 (hzf_top_1250_eco)
     - Compact (hzf_top_compact)
   * - setup at func SS / hold at func FF, top (sign-off)
     - +12.6 / +13.3 ps
     - +17.7 / +5.5 ps
     - +16.2 / +5.5 ps
     - +31.2 / +5.1 ps
   * - power at the workload, top with four partitions (TT, estimate)
     - 171.8 mW
     - 188.5 mW
     - 188.6 mW
     - 172.5 mW
   * - cells placed in the top
     - 10,879
     - 10,758
     - 10,846
     - 10,945
   * - top chains 0 to 2 (A) and 3 to 5 (B)
     - 325, 331, 324 and 303, 302, 302
     - 328, 328, 328 and 309, 308, 308
     - 331, 328, 328 and 310, 308, 308
     - 329, 329, 329 and 309, 309, 308

The figures are from the run "Release 3.2 sign-off". Both stagger gaps and the scan_clk window of each top are under
Scan. Release 3.1's views are rebuilt from commit ad43a12 (release notes, section Release 3.2).

Changes in release 3.1
----------------------

Release 3.1 lays the compact derivative's partition and top out again under the same level names and hand-off
folders (``build/handoff/hzf_part_compact``, ``build/handoff/hzf_top_compact``). The die, outline, ports, pin shapes,
layers, pin order, bumps, clocks, budgets, scan ports, groups and function are release 3.0's, as given under Changes in
release 3.0: the partition's LEF keeps release 3.0's size and its 143 pins' 175 shapes, and the top's ports are frozen
against release 2.2's. Placement, clock trees, netlists, SPEF, Liberty views and GDS differ from release 3.0's, so a
chip flow takes all of the views of one release together, and test patterns come from release 3.1's netlists and scan
chain files.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 3.1
   * - hold cells in each partition
     - 3,174
     - 856
   * - top's hold cells
     - 576
     - 552
   * - power at the workload, top with four partitions (TT, estimate)
     - 173.9 mW
     - 172.6 mW
   * - setup / hold at func SS / FF, top (sign-off)
     - +38.6 / +6.9 ps
     - +24.6 / +6.5 ps
   * - input hold beyond the 5 ps margin, worst group at FF
     - 23.0 ps (link0)
     - 13.9 ps (link0)
   * - static IR at 1.25 times peak, func, worse rail, top
     - 1.254%
     - 1.241%

The figures are from the run "Release 3.1 sign-off". Release 3.0's views are rebuilt from commit a3178c9 (release notes,
section Release 3.1).

Changes in release 3.0
----------------------

Release 3.0 is the compact derivative, for a cost-reduced I/O die with less room for the block. It carries release
2.2's function, die bypass and STATUS idle and idle_present included, at 1.125 GHz in a smaller outline. The ports,
pin sides, layers and pin order are release 2.2's. The clocks, port budgets and minimum reset lengths are those of the
1.125 GHz block given in these notes (sections Ports and budgets, Clocks and Resets), and so are the scan chains'
ports, groups and shift edges. Its own stagger gives it its own duty cycle window of scan_clk (section Scan). Both
levels are laid out anew from synthesis, so placement, clock trees, netlists and every view differ from every earlier
release.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
     - Release 3.0
   * - top die
     - 301.0 x 189.0 um
     - 279.612 x 174.960 um
   * - partition die
     - 124.3 x 81.0 um
     - 113.616 x 73.980 um
   * - core_clk, axi_clk
     - 800 ps, 1600 ps
     - 888.8 ps, 1777.6 ps
   * - pin positions
     - the grade's, from release 1.2's layouts
     - release 2.2's pins mapped onto the compact edges
   * - bumps
     - 6 x 4, first centre at x 25.5 um and y 19.5 um
     - 6 x 4, first centre at x 14.806 um and y 12.480 um
   * - STATUS idle and idle_present
     - an ECO on release 2.1's routed top
     - in RTL, from the same patch (``eco/status_idle.patch``)
   * - hand-off folders
     - ``build/handoff/hzf_part_1250``, ``build/handoff/hzf_top_1250_eco``
     - ``build/handoff/hzf_part_compact``, ``build/handoff/hzf_top_compact``

Every pin keeps its side, layer and place in the order along its edge. In the partition each pin's place scales by
the ratio of the old and new edge lengths. At the top the register slave and scan pins keep their places in the 36 um
at the west end of the north edge, each link's pins keep their share of their partition's column, and the west and
east pins keep their distance from the die's middle, which is the spine. Each mapped place is then put on its layer's
tracks. The hand-off DEF and LEF give the exact places.

STATUS reads as in release 2.2, because its bits come from the same patch. Idle lags the other flags by two core
cycles, idle_present reads 1, and a driver uses them as described under Changes in release 2.2. Release 3.0 has no
metal-only change. Its top carries spare cells for later changes, about 1% of its cells in three groups as in the
grade (specification, Speed grade at 1.25 GHz, Spare cells), with their inputs tied low and their flops on the top's
chains. The groups move with the spine and the east strip, and the hand-off DEF gives their places. The scan-enable
trees (``scan_enable_<group>_*``) and the spare cells must stay as they are, and a chip flow that reads the netlist
must not remove or resize them. Test patterns must be generated from the compact top's own netlist and scan chain
file.

The bump rule is release 2.2's, as many 16 um pads as fit inside the die at 50 um pitch, centred on it. The first
bump centre lies at x = (279.612 - 250) / 2 = 14.806 um and y = (174.960 - 150) / 2 = 12.480 um from the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - bump columns, x
     - 6, at 14.806 + 50 i um (i = 0 to 5)
   * - bump rows, y
     - 4, at 12.480 + 50 j um (j = 0 to 3)
   * - bumps
     - 24, 12 VDD (i + j even) and 12 VSS

Each bump carries the current of a bump of the released die, and the IR shares of the partition and the top stay
0.6% and 2.4% at 1.25 times peak (section Power). The clock insertion at each clock pin is in the Liberty views, and
``scripts/clock_trees`` in the record "Release 3.0 sign-off" gives the means and skews. The same record gives the
power and IR figures.

``make handoff-compact`` writes the compact levels' views (release 3.1's in this tree) into ``build/handoff/hzf_part_compact`` and
``build/handoff/hzf_top_compact``, with the IR maps of both rails in func and shift, and ``make handoff`` and ``make
signoff`` write them with the others. The files carry the module names (``hzf_top.gds``, ``hzf_part_SS.lib``), and
the top's folder goes with the partition folder hzf_part_compact.

Ports and budgets
-----------------

The block's pins are on M4 and M5.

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

Each budget is the chip's share of the cycle, given as an external delay. For an input it runs from the launching clock
edge to the block's pin, and for an output from the block's pin to the capturing edge, setup included. The table gives
the maximum delays. The minimum delays are 0, so a signal may change at the block's pin no earlier than the clock edge.

Every budget counts from the mean arrival of its clock at the block's registers, not from the clock port, so the block's
clock insertion delay lies outside the budget. The chip's clock tree must be balanced to the block's registers, so
that the registers on the chip's side of each interface are clocked together with the block's, and the chip's path, with
the skew between the two, must stay within the budget. The inputs, the clock ports included, are timed as driven by a
BUFx4_ASAP7_75t_R, and the outputs as loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Budget, inputs and outputs
   * - chunk_in_valid, chunk_in_data, chunk_in_ready
     - core_clk
     - func
     - 356 ps
   * - route_out_credit, route_out_valid, route_out_data, route_out_up
     - core_clk
     - func
     - 444 ps
   * - linkN_valid, linkN_data, linkN_ready
     - linkN_clk
     - func
     - 450 ps
   * - s_axi_*
     - axi_clk
     - func
     - 888.8 ps (50% of the period)
   * - scan_in, scan_out
     - core_clk
     - func
     - 355.5 ps, although the ports carry nothing in this mode
   * - scan_in and scan_out bits of group A, chunk_in_*, s_axi_*, and the valid, data and ready ports of links 0 and 2
     - scan_clk, rising edge
     - shift, capture
     - 1000 ps (40% of the period)
   * - scan_in and scan_out bits of group B, route_out_*, and the valid, data and ready ports of links 1 and 3
     - scan_clk, falling edge
     - shift, capture
     - 1000 ps (40% of the period)
   * - scan_en
     - scan_clk, rising edge
     - capture
     - 1000 ps

scan_en is held at 0 in func and at 1 in shift, and test_mode is held constant in each mode. The resets are
asynchronous at the pins and pass synchronizers inside the block, so they have no budget. axi_rst_n also gates
s_axi_bvalid and s_axi_rvalid with no register between, and the hand-off constraints declare that path false: its fall
may drop the valids at any time, and at its rise both response registers are already clear.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - core_clk
     - 888.8 ps (1.125 GHz)
     - reference
   * - axi_clk
     - 1777.6 ps
     - core_clk divided by two, rising edges aligned at the block's pins
   * - link0_clk to link3_clk
     - 1000 ps (1.0 GHz)
     - asynchronous to core_clk and to each other
   * - scan_clk
     - 2500 ps (400 MHz)
     - tester clock, used only while test_mode is 1

The block is timed with 25 ps of setup and 8 ps of hold uncertainty on every clock, which is all the margin that it
holds for jitter at its clock ports and for skew between core_clk and axi_clk. The chip must ensure the following at
the clock ports:

* axi_clk is divided by two outside the block from the source of core_clk, and its rising edges reach the block's pin
  aligned with those of core_clk. Paths between the two clocks are timed as ordinary synchronous paths, each clock
  propagated from its port.
* No clock has a shorter period than the table gives.
* Each link clock's period is at least 9/8 of core_clk's, so that at most 8 messages arrive in 9 core cycles and a
  sweep ends within 1,152 core cycles under any update load (specification, section Versioning). With a shorter link
  period, updates to one macro in every cycle hold its sweep until they pause or a clear waits.
* The link clocks may have any phase, and each needs no relation to core_clk or to the other links.
* scan_clk is held low while test_mode is 0. core_clk, axi_clk and the link clocks are held low while test_mode is 1.
* All clocks run while any reset is held, because the flops behind a reset have a synchronous reset or none.

The block's clock insertion, from each clock port to the mean of its registers, the partitions' flops included, is
given below for release 1.2's ECO'd top as first laid out (run "Release 2.0 sign-off", ``scripts/clock_trees``).
Release 3.2 lays the top out again, and the table was not read again. The hand-off Liberty of each corner gives the
current layout's latency at each clock pin as its minimum and maximum clock tree paths, and the chip's tree must be
balanced to it. In
the test modes scan_clk reaches every clock mux over a trunk of clock buffers of its own (specification, section Clock
distribution at the top). Release 1.1 changed only the test-mode figures. The ECO of release 1.2 changed no clock
cell, but its seven new registers and the chain that they join moved the means by up to 1.9 ps and the AXI skew by
2 ps from release 1.1's figures (axi_clk 402.5 / 230.2 ps and 2.4 / 1.5 ps, group A 508.5 / 296.5 ps in 1.1).

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Mode
     - Insertion, mean, SS / FF
     - Skew, SS / FF
   * - core_clk
     - func
     - 398.0 / 233.5 ps
     - 67.5 / 44.2 ps
   * - axi_clk
     - func
     - 403.3 / 230.7 ps
     - 4.4 / 2.9 ps
   * - link0_clk to link3_clk
     - func
     - 205.6 to 210.6 / 116.9 to 122.6 ps
     - 10.5 to 16.2 / 9.7 to 12.7 ps
   * - scan_clk, group A (rising edge)
     - shift, capture
     - 510.4 / 297.6 ps (597.4 / 340.4 in 1.0)
     - 42.2 / 34.8 ps
   * - scan_clk, group B (falling edge)
     - shift, capture
     - 540.1 / 315.2 ps (643.3 / 344.4 in 1.0)
     - 87.3 / 64.4 ps

Resets
------

The resets core_rst_n, axi_rst_n and link0_rst_n to link3_rst_n are active low and asynchronous at the pins. Each passes
a two-flop synchronizer in its own clock domain. Resets may be asserted and released in any order and may overlap, and
each must be held low for at least its minimum length, with all clocks running (interface specification, section
Resets). The synchronizer delays the start and the end of a reset alike, so it does not shorten it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports while the logic behind them is in reset
   * - core_rst_n
     - 18 core_clk cycles (16.0 ns), and at least 10 cycles of the slowest link clock plus 6 core_clk cycles
     - chunk pipeline and output queue, credit counter, KEPT_d and DROPPED_d, every die's epoch, sweeps and store-valid
       flag, every link's messages in its FIFO and in the update stage's message and decode registers, a waiting clear
       included (all are lost)
     - chunk_in_ready, route_out_valid and route_out_up low, and each linkN_ready low once the reset has reached the
       link side
   * - axi_rst_n
     - 9 axi_clk cycles (16.0 ns)
     - CTRL, CHECKER, STATUS.checker_written and ERROR, and a transaction in progress is abandoned without a response
     - all AXI ready and valid outputs low, and s_axi_bvalid and s_axi_rvalid low from the assertion of axi_rst_n on
   * - linkN_rst_n
     - 16 linkN_clk cycles (16 ns), and at least 6 linkN_clk cycles plus 8 core_clk cycles
     - link N's messages in its FIFO and in the update stage's message and decode registers, a waiting clear included
       (all are lost), die N's store-valid flag
     - linkN_ready low

No port takes a transfer while the logic behind it is in reset, and each may take one from the first cycle after that
logic has left reset. Sources must wait for ready rather than count cycles.

At power-up all clocks run, every reset is held for at least its minimum length and the resets are released in any
order. Until CHECKER is written the filter sends every chunk to all four dies untested (STATUS.checker_written is 0),
because the reset value of CHECKER need not match the dies' checkerboard. Software then writes CHECKER and CTRL, waits
until STATUS.apply_pending is clear, and has each die send a clear on its link. A die's store is used once that clear's
sweep has ended (STATUS.store_valid).

A core reset alone discards every chunk held in the filter (up to 128 in the queue and the chunks in the pipeline) and
every message that the links have taken. It keeps CTRL, CHECKER and ERROR. The front end must be reset with the core or
must tolerate the loss, and each die's store is used again after its next clear. An AXI reset alone leaves the core and
the counters as they are, but filter_enable returns to 0 at once and, after the apply that follows, every chunk goes to
all four dies until CHECKER is written again. The AXI master must be reset with the slave, as AXI requires. A link reset
alone discards that link's messages and leaves the other links as they are, and the die's store is used again after its
next clear.

Chunk intake and clear numbers
------------------------------

A chunk is taken at a rising edge of core_clk at which chunk_in_valid and chunk_in_ready are both high, and
chunk_in_ready does not depend on chunk_in_valid. chunk_in_ready is low while the core is in reset, while a
configuration change is applied, and whenever the output queue lacks room for all chunks already in flight. With
credits and room the intake takes one chunk per core cycle.

Chunks and depth messages reach the filter by different paths, so the filter orders them by clear number. The front end
writes the number of the last depth clear that it issued, modulo 256, into chunk bits 68:61, and each die sends the
same number in bits 7:0 of its clear message. A die is removed from a chunk's route mask only when the two numbers
match, so a chunk of a new frame that arrives before its die's clear has been applied is kept for that die. The front
end and the dies must never be 256 clears apart. The tag in bits 119:69, and bits 68:61 themselves, pass through
unchanged.

Router interface
----------------

The filter sends each routed chunk as a one-cycle pulse on route_out_valid, with route_out_data valid in that cycle, and
only while it holds a credit. There is no ready, so the router must take every chunk for which it gave a credit. Chunks
leave in the order in which they were taken.

.. list-table::
   :header-rows: 1

   * - route_out_data bits
     - Field
     - Meaning
   * - 119:0
     - chunk
     - the chunk as received
   * - 123:120
     - route mask
     - bit d is set when die d keeps the chunk after filtering
   * - 127:124
     - removed
     - bit d is set when the filter removed die d

The filter's credit counter has 8 bits and is 0 after core reset. Each cycle in which route_out_credit is high returns
one credit, and pulses may come in consecutive cycles. route_out_credit is registered at the port, and a pulse sampled
at edge e can launch a chunk from edge e + 2 on through the bypass, and from e + 3 on out of the queue. A pulse sampled
at edge e and a chunk launched at e + 1 through the bypass, or at e + 2 out of the queue, both apply. The router must
never give more than 255 credits, because any other pulse that would take the count past 255 is dropped and sets
ERROR[4]. A chunk taken at edge n with the queue empty, and a credit held or a pulse sampled by edge n + 7, is launched
at edge n + 9 and sampled by the router at edge n + 10.
Without credits the filter holds up to 128 routed chunks.

route_out_up is low while the filter's output side is in reset and rises one cycle after the reset ends. When the router
sees it rise, it counts all credits that it had given as returned and sends one credit pulse for each free buffer. A
pulse sent while route_out_up is low may be lost, so the router sends none then. The router must not be reset alone
while route_out_up is high, because the filter would keep credits for buffers that the router then counts as free. It
may be reset together with the filter's core, or while route_out_up is low.

Die links
---------

A message is taken at a rising edge of linkN_clk at which linkN_valid and linkN_ready are both high, and linkN_ready
does not depend on linkN_valid. Each link enters through a register stage beside its ports. linkN_ready comes from a
register, and a message that is taken is written into the die's 16-entry FIFO one link cycle later, so the link ports
are timed from registers at the top. linkN_ready is low while fewer than three FIFO entries are free, and otherwise the
link takes one message per link cycle. A clear that arrives while a sweep runs waits in the update stage's decode
register until the sweep has ended, with the next message in the message register behind it, and holds every later
message in the FIFO. The link therefore takes up to 18 messages from the waiting clear on before linkN_ready stays low
(17 when the next message arrives after the clear has moved on). The source may raise and drop linkN_valid at any
edge.

Scan
----

The block has 38 scan chains of muxed scan flops, 8 in each partition and 6 in the top, on two stagger groups. Group A
holds partitions 0 and 2 and top chains 0 to 2 and shifts on the rising edge of scan_clk. Group B holds partitions 1 and
3 and top chains 3 to 5 and shifts on the falling edge. The top's link port registers follow their partition, so links
0 and 2 are in group A and links 1 and 3 in group B. The chain lengths below are those of the run "Release 1.0
sign-off".

.. list-table::
   :header-rows: 1

   * - Chains
     - scan_in and scan_out bits
     - Group
     - Shift edge
     - Flops per chain
   * - partition 0
     - 0 to 7
     - A
     - rising
     - 507 to 508
   * - partition 1
     - 8 to 15
     - B
     - falling
     - 507 to 508
   * - partition 2
     - 16 to 23
     - A
     - rising
     - 507 to 508
   * - partition 3
     - 24 to 31
     - B
     - falling
     - 507 to 508
   * - top 0 to 2
     - 32 to 34
     - A
     - rising
     - 324 to 331 (331 in top chain 1 from release 1.2)
   * - top 3 to 5
     - 35 to 37
     - B
     - falling
     - 302 to 303

The chains shift at up to 400 MHz, the rate at which shift and capture are timed, so a full load of the longest chain
takes 508 cycles (1.27 us). The tester drives group A's inputs within 1000 ps after a rising edge of scan_clk and
strobes group A's outputs in the 1000 ps before the next rising edge. Group B's inputs and outputs are driven and
strobed in the same way against the falling edge, half a period later. These times count from the mean arrival at the
block's registers, as under Ports and budgets, and the chip's paths between the tester's pins and the block come out of
them.

scan_en passes two scan-enable registers at the west end, which are kept out of the chains and have no reset. Register A
samples the scan_en port on the rising edge of scan_clk and drives group A's enable tree. Register B samples the output
of register A on the following falling edge and drives group B's. Each register's output is gated with test_mode, so
both enables are low while test_mode is 0, whatever the registers hold. The tester changes scan_en only within 1000 ps
after a rising edge. Group A's flops take the new value from the second rising edge after the change, and group B's from
the falling edge half a period later, so both groups shift exactly as many times between two changes of scan_en, each
in step with its own tester data. Each scan_clk cycle with scan_en low at the port gives each group one capture edge.
Because the registers have no reset, scan_en must be set at least two scan_clk cycles before the first shift or capture
edge that depends on it. The macros are not scanned, and their read and write enables are held off while their group's
enable is high.

test_mode is static and is changed only while scan_clk and every functional clock are held low, because it switches the
clock muxes that feed the clock pins from scan_clk in the test modes. Group B's clock pins take the inverted scan
clock, so raising test_mode with scan_clk low gives them one rising edge, and the chains are loaded only after it.
test_mode also bypasses the reset synchronizers, so the tester drives the resets directly. Shift and capture are timed
with all resets released and the functional clocks held low.

The two groups' shift edges must stay at least 1.0 ns apart at the chain flops (specification, section Clocks and
modes). The gap from a group A edge to the following group B edge follows the high phase of scan_clk at the block's
pin, and the gap from group B to the next group A edge its low phase. With scan_clk at a 50% duty cycle
``scripts/stagger`` gives the gaps below on each top's routed layout (run "Release 3.2 sign-off"), and the high phase
must lie in the window that keeps both at 1.0 ns or more at SS and at FF, distortion between the tester and the pin
included.

.. list-table::
   :header-rows: 1

   * - Top
     - A to B, SS / FF
     - B to A, SS / FF
     - High phase of scan_clk
     - Duty cycle
   * - release 1.2 (hzf_top_eco)
     - 1138.3 / 1175.5 ps
     - 1058.8 / 1136.3 ps
     - 1111.7 to 1308.8 ps
     - 44.5% to 52.3%
   * - release 2.1 (hzf_top_1250)
     - 1139.7 / 1172.2 ps
     - 1096.1 / 1151.9 ps
     - 1110.3 to 1346.1 ps
     - 44.5% to 53.8%
   * - release 2.2 (hzf_top_1250_eco)
     - 1133.3 / 1172.1 ps
     - 1097.5 / 1151.9 ps
     - 1116.7 to 1347.5 ps
     - 44.7% to 53.9%
   * - release 3.2, compact (hzf_top_compact)
     - 1140.3 / 1177.4 ps
     - 1091.9 / 1149.7 ps
     - 1109.7 to 1341.9 ps
     - 44.4% to 53.6%

Each bound comes from the smaller gap of the two corners, 1250 ps less the A to B gap's excess over 1.0 ns and 1250 ps
plus the B to A gap's, and the duty cycles are rounded inward.

The kit's scan flop has only an inverted output, so every scan hop inverts. Lockup latches sit where a top chain passes
between the flops of two clock roots, and no chain ends on the first stage of a synchronizer. The hand-off's scan chain
file (section Hand-off views) gives each chain's ports, group, shift edge, length and scan_out inversion, and each
flop's position, instance and inversion, for pattern generation.

Hand-off views
--------------

``make handoff`` writes the views of both grades from their signed-off layouts, each into a folder of its own under
``build/handoff/``, and ``make signoff`` runs it. The folders ``hzf_part`` and ``hzf_top`` hold release 1.2 (the top's
views from the ECO'd layout, configuration hzf_top_eco), and ``hzf_part_1250`` and ``hzf_top_1250`` hold the 1.25 GHz
grade (``make handoff-1250`` writes these two alone). ``hzf_part_compact`` and ``hzf_top_compact`` hold release 3.0,
the compact derivative (``make handoff-compact``). Every file is named after its module, not its folder, for example
``build/handoff/hzf_top_1250/hzf_top.gds`` or ``hzf_top_SS.lib``, and each top's folder goes with the partition folder of
its own grade.
A view is made again only when the content of its inputs changes, and a missing or
empty view stops the target with the view's name. From release 1.1 the top's netlists hold the kit's delay cells
HB1xp67 to HB4xp67 (RVT) as hold cells, which the platform's list of cells not to use bars, so a chip flow that reads the
netlist must not remove or resize them. Release 2.0's grade top also holds one named hold buffer, the BUFx2 (SLVT)
``hold_eco_u_output_credit_pulse__DFF_P__D7275`` ahead of u_output.credit_pulse, which must stay as well. In release
2.1 that cell is the HB4xp67 ``hold_fixed_u_output_credit_pulse__DFF_P__D``, and the grade's top also holds its
scan-enable trees and spare cells (section Changes in release 2.1), which must stay as they are.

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

The top carries power on M8 and M9 and feeds the partitions' M6 supply pins, and the block's supply pins are its M9
straps. The specification places a bump array at 50 um pitch over the whole block, in a grid centred on the die, with
VDD and VSS alternating in a checkerboard. On the 301.0 x 189.0 um outline, with each 16 um bump pad inside the die,
that rule gives the grid below, measured from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - bump columns, x
     - 6, at 25.5 + 50 i um (i = 0 to 5)
   * - bump rows, y
     - 4, at 19.5 + 50 j um (j = 0 to 3)
   * - bumps
     - 24, 12 VDD (i + j even) and 12 VSS
   * - area served by each bump of a rail
     - about 4,740 um2

The chip's bumps must land on these positions, or the top's grid is rebuilt for the chip's own bump positions. In the
block's analysis each bump feeds the M9 straps of its rail under its pad.

The specification's static drop limit is 3% of the supply on each rail at 1.25 times peak power, in func and in shift.
It is measured from the bumps to the cells, and the block takes all of it, 0.6% in each partition and 2.4% in the top.
At the workload's power the shares are 0.48% and 1.92%. The package and the chip's supply network above the bumps
have no share of the 3%. The chip must therefore deliver the full supply at every bump, and the drop in the package and
in the chip's grid must be held within the chip's own budget.

.. list-table::
   :header-rows: 1

   * - Figure (all estimates)
     - hzf_part
     - hzf_top
     - Run
   * - power at the workload, sign-off
     - 39.8 mW
     - 171.8 mW, partitions included
     - Release 1.2 sign-off
   * - static IR at workload power, sign-off, VDD / VSS
     - 0.121% / 0.154% (limit 0.48%)
     - 0.470% / 0.921% (limit 1.92%)
     - Release 1.2 sign-off
   * - power in the workload's busiest window, func / shift
     - 41.6 / 17.7 mW
     - 181.0 / 75.3 mW, partitions included
     - Release 1.2 sign-off
   * - static IR at 1.25 x peak, func, VDD / VSS
     - 0.245% / 0.305%
     - 1.020% / 1.068%
     - Release 1.2 sign-off
   * - static IR at 1.25 x peak, shift, VDD / VSS
     - 0.094% / 0.116%
     - 0.464% / 0.421%
     - Release 1.2 sign-off

Every figure in the table is an estimate, because the register file has typical views only. Power and IR are analysed at
the typical corner alone, sign-off takes the macros' power from their typical Liberty view, and the project's IR script
counts each of the 34 macros at an estimated 3.5 mW at the full core rate (1.244 mW in shift) in place of it. The IR
script's method and run are given in the specification, section Power and IR drop.

Status
------

Release 1.2 as rebuilt in release 3.2. The partition and the ECO'd top give SIGNOFF PASS in the run "Release 3.2
sign-off", a clean ``make signoff`` of commit e0d0188 in the func, shift and capture modes at SS, TT and FF; the
release bars were not judged on that build. Every script of the project passes on the same layouts, among them the
scan shift simulation of all 38 chains (18,127 flops) through the routed netlists with scan_en lowered as the tester
does. The hand-off views of these notes come from the same run. The other tops' status is given under Changes in
release 3.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - hzf_part
     - hzf_top
     - Limit
   * - die
     - 124.3 x 81.0 um (10,069 um2)
     - 301.0 x 189.0 um (56,888 um2)
     - 10,100 and 57,600 um2
   * - sign-off setup slack, worst mode and corner
     - +65.9 ps (func, SS)
     - +12.6 ps (func, SS)
     - at least 0
   * - sign-off hold slack, worst mode and corner
     - +8.0 ps (shift and capture, FF)
     - +13.3 ps (FF)
     - at least 0
   * - flat timing between registers across the hierarchy, worst setup / hold
     -
     - +45.7 ps (func, SS) / +11.2 ps (func, FF)
     - at least 0
   * - stagger of the shift edges, SS / FF
     -
     - 1058.8 / 1136.3 ps
     - at least 1000 ps

The paths through the register files are timed on their typical-only view with 10% OCV against the cells' 5%, so their
slack is an estimate, as are the power and IR figures under Power.

The following are unchecked or left to the chip:

* Sign-off checks DRC with the flow's KLayout deck, because the kit has no sign-off deck, and on a die of more than 36
  windows of 10 um it checks only a sample of them (36 of 117 in the partition and 118 of 589 at the top). The chip's
  DRC must cover the whole block.
* Sign-off runs no antenna check, because the kit has no antenna rules.
* Sign-off's LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The netlists with supply
  pins were not run through LVS.
