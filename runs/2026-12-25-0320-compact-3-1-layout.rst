Compact partition of release 3.1
================================

Release 3.1 lays both compact levels out again with the fixes that the record "Causes of the compact partition's hold
cells and power" found, in release 3.0's outline, pins and bumps. Every attempt below is a layout of hzf_part_compact
from its floorplan at the flow's eight threads, judged at the first global route (the router's report and the worst
setup and hold before its repair) and on the routed layout, where sign-off ran as ``signoff run
signoff/hzf_part_compact.toml --only slack,electrical,clocks,power -j 4`` with an output folder of its own. The top
(hzf_top_compact) was laid out on the partitions of A1 and A3a and judged the same way. Attempt A1 was laid out while
the diagnosis record was being written, with the two causes found first.

Partition
---------

A1 reads the constraints before the global route as well as on the wires, so that the router routes the 208 clock nets
as clock nets, and puts each write clock gate on the rows above its macro, beside the clock pin. Its clock tree stage
carried 796 hold cells against 1,819, and the write clocks now arrive with their registers::

    cts: u_tile_store.g_macro\[2\].u_sram.u_macro/wclk from clknet_0_core_clk, arrival 173.0/87.7 ps, registers 174.5/97.6 ps (SS/FF)
    cts: u_tile_store.g_macro\[5\].u_sram.u_macro/wclk from clknet_0_core_clk, arrival 183.8/98.9 ps, registers 187.2/107.2 ps (SS/FF)

At the first global route it read -8.4 ps of setup and -0.7 ps of hold where release 3.0 read -54.9 and -63.4 ps, and
the repair there added 106 hold cells against 1,349. Sign-off's core clock arrivals at the registers spread over
20.9 ps at SS and 25.0 ps at FF (59.2 and 64.6 ps in release 3.0, 11.9 and 11.6 ps in release 1.2). The routed
partition met the floor at 65.1%, but sign-off read the region test up to 14.6 ps below the flow (setup_correlation,
mean +5.6 ps).

A scratch layout from A1's placement at a density of 0.80 took 193,375 um of wire at the first global route against
200,930 um, with 12 gcell edges over capacity against 14, and 149,546 um of routed signal wire against 156,889 um.

A2 took that density with the rest of the diagnosis: the routed extraction scaled by net size as sign-off reads it
(factors from rc_compare on A1's routed wires), hold repaired to 9 ps (5 ps with the measured flat gap of 3.0 ps and
sign-off's 0.7 ps below the flow on A1), and the setup repair and recovery at 25 ps (15 ps with 10 ps for the flow's
gap). It drew the least power of the attempts and read the region test within 9.8 ps of sign-off, but its shorter
wires needed less repair, and its 2,943 um2 of cells left the routed partition at 64.8%, under the 65% that the
outline was frozen for. The density stays at 0.70.

A3a and A3b take A2's settings at a density of 0.70, with hold repaired to 9 ps and to 10 ps. A3a is kept: it meets the
floor with 2,958 um2 of cells (65.0%), and its margin is the derived one.

.. list-table:: Partition attempts (hold cells by hold_buffers, utilization by check_floorplan on the routed DEF)
   :header-rows: 1

   * - Attempt
     - Settings
     - Setup / hold at the first global route ps
     - Hold cells (tree, global route, routed)
     - Routed cells, utilization
     - Sign-off setup / hold ps
     - Sign-off power mW
     - Flow less sign-off, 20 worst ends ps
   * - release 3.0 (F)
     - constraints on the wires only, margins 30 ps, hold 10 ps
     - -54.9 / -63.4
     - 3,174 (1,819, +1,349, +6)
     - 3,174 um2, 67.7%
     - +27.4 / +11.8
     - 40.214
     - up to 11 (region test)
   * - A1
     - constraints before the route, write clock gates beside their pins
     - -8.4 / -0.7
     - 915 (796, +106, +13)
     - 2,963 um2, 65.1%
     - +32.7 / +9.6
     - 39.897
     - mean +5.6, worst 14.6
   * - A2
     - A1, density 0.80, extraction by net size, hold 9 ps, setup 25 ps
     - -37.1 / -2.9
     - 753 (677, +73, +3)
     - 2,943 um2, 64.8% (under the floor)
     - +28.5 / +9.7
     - 39.779
     - mean +3.1, worst 9.8
   * - A3b
     - A2 at density 0.70, hold 10 ps
     - as A1 (same layout up to the routed repair)
     - 914 (796, +106, +12)
     - 2,963 um2, 65.1%
     - +24.9 / +9.6
     - 39.896
     - -
   * - A3a
     - A2 at density 0.70, hold 9 ps
     - -6.7 / -1.4
     - 856 (743, +102, +11)
     - 2,958 um2, 65.0%
     - +28.1 / +9.3
     - 39.885
     - mean +4.6, worst 13.3

A3a's worst correlated end is u_region_test.entry[39], 13.3 ps apart. Sign-off reads its data 15.1 ps later, on nets
that its extraction gives 7 to 11% more capacitance than the flow's size table (_28564_, an AND5x1's output, 8.40
against 9.31 fF). The table takes the mean by size, and these nets run long on M6, which sign-off reads 15% heavier
than the flow's extraction (rc_compare's fit by layer). The repair's margin of 25 ps covers that gap on A3a, where
sign-off reads +28.1 ps.

Top
---

The top took constraints before the global route (307 clock nets found) on A1's partition, and on A3a's partition
also the input margin of 2 ps. A2t kept the repair's delay cells and set the setup repair and recovery to 21 ps; A3t
took only the smallest delay cell (HB1xp67, about 13 ps at FF) for the repair, still at 21 ps; A4t is A3t at the
grade's 26 ps. Rounding by whole cells still left one or two groups over 15 ps on each of them: A3t's scan_en at
16.1 ps, A4t's scan_en at 15.9 ps and route_out_credit at 17.6 ps, whose path carries the fixed HB4xp67 of the
credit register and two HB1xp67 that the repair put after it (66 ps of cells where 48 ps were needed).

T1 and T2 add a stage after the leakage recovery that trims the inputs' hold (flow/hold_trim.tcl). On the worst hold
path from each input to each of its ends it removes a delay cell where every path through the cell keeps the 6.5 ps
margin in the flow with a picosecond in hand, then steps the remaining delay cells down a size with the same test,
and routes only the changed nets again. T1 is A4t with the stage: it removed 39 delay cells, route_out_credit went
from 21.1 to 9.6 ps in the flow, and the top kept 1,184 hold cells; it was not run through sign-off, since T2 gave
the same trim with half the cells. T2 gives the repair back the kit's four delay cells and keeps the stage: the
repair put 552 hold cells, and the trim removed 4 and stepped 171 down a size on 80 inputs (6_trim.log). T2 is kept.
scan_en keeps 12.9 ps: its path holds four HB1xp67 and a BUFx4, the flow reads it 16.2 ps in its merged constraints,
and a cell less would leave 3.2 ps there.

.. list-table:: Input hold beyond the 5 ps margin at the group's binding mode, FF, ps (sign-off, read by
   port_reference), and the delay cells on that path in ps
   :header-rows: 1

   * - Group
     - Release 3.0
     - Top on A1
     - A2t, input margin 2 ps
     - A4t
     - T2 (kept)
   * - chunk_in
     - 17.9 (55.1)
     - 15.6 (16.4)
     - 7.3 (28.5)
     - 9.4 (0.0)
     - 5.8 (21.6)
   * - route_out_credit
     - 20.5 (41.0)
     - 18.7 (67.0)
     - 17.9 (63.4)
     - 17.6 (66.0)
     - 5.5 (53.9)
   * - link0
     - 23.0 (30.5)
     - 15.3 (21.6)
     - 15.0 (13.1)
     - 12.8 (37.0)
     - 13.9 (13.1)
   * - link1
     - 17.1 (30.4)
     - 17.5 (30.4)
     - 15.5 (21.3)
     - 13.0 (28.1)
     - 12.4 (30.3)
   * - link2
     - 14.1 (0.0)
     - 16.9 (30.5)
     - 8.1 (13.7)
     - 8.5 (13.6)
     - 4.9 (30.8)
   * - link3
     - 15.8 (30.3)
     - 14.2 (0.0)
     - 16.4 (41.2)
     - 12.6 (35.5)
     - 6.7 (30.9)
   * - s_axi
     - 15.4 (30.5)
     - 11.9 (20.6)
     - 13.6 (0.0)
     - 13.0 (29.0)
     - 7.5 (21.0)
   * - scan_in
     - 16.8 (61.7)
     - 16.3 (23.1)
     - 15.9 (38.9)
     - 14.4 (38.0)
     - 6.5 (83.4)
   * - scan_en
     - 21.8 (62.4)
     - 15.1 (53.8)
     - 16.7 (68.5)
     - 15.9 (68.1)
     - 12.9 (52.1)

Every group of T2 binds in shift or capture; the flow reads each within 3.6 ps of sign-off (port_reference: PASS).

.. list-table:: Top figures (sign-off slack, electrical, clocks and power in an output folder of its own)
   :header-rows: 1

   * - Layout
     - Hold cells
     - Sign-off setup / hold ps
     - Top's own power mW
     - Flow less sign-off, 20 worst ends ps
   * - release 3.0
     - 576
     - +38.6 / +6.9
     - 13.06
     - mean +1.8, worst 5.4
   * - on A1
     - 558
     - +29.3 / +6.6
     - 13.053
     - -
   * - A2t (on A3a, input margin 2, setup 21)
     - 561
     - +18.8 / +6.0
     - 13.042
     - -
   * - A3t (A2t, HB1xp67 only)
     - 1,223
     - +18.7 / +6.0
     - 13.155
     - worst 15.4 (u_event_stretch.stretched[4])
   * - A4t (A3t at 26 ps)
     - 1,223
     - +24.5 / +6.5
     - 13.154
     - mean +4.1, worst 12.5 (u_part1/scan_in[6])
   * - T1 (A4t with the hold trim)
     - 1,184
     - not run
     - not run
     - not run
   * - T2 (four delay cells, hold trim; kept)
     - 552
     - +24.6 / +6.5
     - 13.042
     - mean +4.3, worst 12.6 (u_part1/scan_in[6])

The flow reads the scan input u_part1/scan_in[6] 12.6 ps above sign-off on T2 (46.8 against 34.2 ps), and the counters
up to 9.7 ps. These are the ends of the grade's top, where sign-off reads the clock buffers about 6% slower and paths
that count from the clock's mean arrival read worse there; the repairs aim at 26 ps for it, and sign-off reads +24.6 ps.
The aim of 10 ps is missed on the top by 2.6 ps, and it stays open.

Released levels
---------------

The shared scripts flow/route.tcl and flow/cts.tcl changed behind settings that only the compact partition and top
set. The working build with this release's scripts and a build of release 3.0's commit (a3178c9) in a worktree of its
own gave the same DEF, netlist and GDS, byte for byte, for hzf_part, hzf_top, hzf_top_eco, hzf_part_1250, hzf_top_1250
and hzf_top_1250_eco, and so did both runs of record in the run "Release 3.1 sign-off". hzf_top_1250_eco's DEF has
release 2.2's sha256 (e129f2d7...).

Abstract
--------

scripts/abstract_pins compares the routed partition's LEF with release 3.0's size and pin shapes, written from release
3.0's LEF into signoff/hzf_part_compact.abstract.txt, and make signoff runs it. A3a passes (113.616 x 73.98 um, 143
pins, 175 shapes as released). A copy of the LEF with link_ready moved 0.432 um failed::

      released only: pin link_ready M5 87.264 0 87.288 0.084
      this LEF only: pin link_ready M5 87.696 0 87.720 0.084
    FAIL abstract pins: /tmp/diag/moved_pin.lef differs from signoff/hzf_part_compact.abstract.txt in 1 released and 1 new lines
