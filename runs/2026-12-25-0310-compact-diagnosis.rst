Causes of the compact partition's hold cells and power
======================================================

Release 3.0's compact partition (hzf_part_compact) was routed with 3,174 hold cells against 1,109 in release 1.2's
partition, and its top drew 173.9 mW at the workload against release 1.2's 171.8 mW. Seven of the compact top's nine
input groups kept 15.4 to 23.0 ps of hold beyond the 5 ps margin, and sign-off read the partition's read slots into
the region test up to 11 ps below the flow. Every figure below was read from release 3.0's run of record ("Release 3.0
sign-off") or from scratch sessions on its databases at the flow's stages, unless a line says otherwise. The scripts
are in scripts/: hold_buffers, hold_classes, hold_gap, sink_arrivals, power_groups, rc_compare and setup_correlation.

Clock nets unknown to the router
--------------------------------

The compact partition reads its constraints on the wires, so that its port reference register is chosen there (record
"Compact floorplan", attempt D). Its route stage therefore ran the global route before any constraints were read. The
router takes its clock nets from the timing's clocks, and found none::

    hzf_part          6_route.log  [INFO GRT-0019] Found 215 clock nets.
    hzf_part_1250     6_route.log  [INFO GRT-0019] Found 216 clock nets.
    hzf_part_compact  6_route.log  [INFO GRT-0019] Found 0 clock nets.
    hzf_top_1250      6_route.log  [INFO GRT-0019] Found 0 clock nets.
    hzf_top_compact   6_route.log  [INFO GRT-0019] Found 0 clock nets.

The core and scan trees were routed as signal nets, without the clock layers (M4 to M6) or their priority, and detailed
routing kept those routes. A scratch session on release 3.0's clock tree database ran the route stage's global route
twice, with the constraints read before and after it, and timed both on the global routes with the same constraints:

.. list-table:: The same clock tree database on its global routes
   :header-rows: 1

   * - Constraints read
     - Clock nets found
     - Worst setup / hold ps
     - Hold TNS ps
     - Core clock at u_update.write_enable[1], SS
     - Core clock setup skew, SS
   * - before the global route
     - 208
     - -37.5 / -14.3
     - -149
     - 234.4 ps
     - 172.8 ps
   * - after it (release 3.0)
     - 0
     - -54.9 / -63.4
     - -5,784
     - 277.8 ps
     - 208.3 ps

The global-route repair then added 1,349 hold cells (below), against 126 in release 1.2. Sign-off reads the routed
result as a spread core tree. Its clock arrivals at the partition's registers (sink_arrivals on sign-off's func
tables) spread over 59 ps at SS and 65 ps at FF, five times release 1.2's:

.. list-table:: Core clock arrival at the 3,318 registers, sign-off, func
   :header-rows: 1

   * - Level
     - SS earliest / median / latest ps
     - FF earliest / median / latest ps
   * - release 1.2 (hzf_part)
     - 177.5 / 183.0 / 189.5
     - 99.1 / 104.3 / 110.6
   * - grade (hzf_part_1250)
     - 168.5 / 177.5 / 188.8
     - 88.7 / 103.4 / 115.4
   * - release 3.0 (hzf_part_compact)
     - 162.2 / 189.5 / 221.5
     - 86.9 / 116.6 / 151.5

This is the change between attempts B0 and D of the record "Compact floorplan": the port reference itself moved only
input budgets, and reading the constraints on the wires removed the clock nets from the router. Release 2.1's grade
top has the same reading (above). It is released and stays as it is; its figures were met with it.

Write clock gates across the macro row
--------------------------------------

The clock tree stage hangs each macro's clock pins on the register tree about 40 ps ahead of the registers that drive
the macro, because every macro input needs 50 ps of hold. The write clock comes through the macro's clock gate. The
placer put six of the eight gates below the macro row (y 17.0 to 17.8 um), while the macros' clock pins lie at the row's
upper end (y 51.1 um) and the channels between the macros are fenced. In release 1.2 every gate stood above its macro,
beside the pin (y 57.8 to 58.6 um). The clock tree stage's log shows the write clocks of macros 2 to 7 arriving after
their registers::

    cts: u_tile_store.g_macro\[2\].u_sram.u_macro/wclk from clknet_0_core_clk, arrival 216.6/127.9 ps, registers 174.4/97.6 ps (SS/FF)
    cts: u_tile_store.g_macro\[5\].u_sram.u_macro/wclk from clknet_0_core_clk, arrival 223.4/134.5 ps, registers 197.6/119.5 ps (SS/FF)

The gate's output wire takes about 31 ps at FF in the compact partition against 4 to 5 ps in release 1.2's
(hold_classes, clock paths). Every macro clock pin in all three partitions hangs on the root's output net
(clknet_0_core_clk), the earliest net that the tree offers, so the clock advance of 40 ps is a target that the stage never
reaches: the read clocks precede their registers by 2.6 to 45.6 ps at SS in release 3.0 and by 3.6 to 22.4 ps in release
1.2. The advance setting is kept, and it is the gate's place that decides the write clock.

The ends that needed hold cells
-------------------------------

Hold cells by stage (hold_buffers on each stage's DEF):

.. list-table:: Hold cells after each stage
   :header-rows: 1

   * - Stage
     - Release 1.2 (hzf_part)
     - Attempt B0, rebuilt
     - Release 3.0 (attempt F)
   * - clock tree
     - 983
     - 1,864
     - 1,819
   * - global route repair
     - +126
     - +178
     - +1,349
   * - routed repair
     - 0
     - +7
     - +6
   * - total
     - 1,109
     - 2,049
     - 3,174
   * - of them between registers
     - 605
     - 1,362
     - 2,206
   * - into macros
     - 29
     - 79
     - 105
   * - scan hops
     - 205
     - 256
     - 415

Attempt B0's layout was not kept in release 3.0. It was rebuilt in a scratch checkout of release 3.0's flow with B0's
settings (the partition's constraints without the port reference, read before the global route, the grade's margins of
18 ps) and came out with the same 2,049 hold cells as recorded. Its router found 208 clock nets, and its clock tree
stage already carried 1,864 hold cells, as release 3.0's did: the write clock gates (below) were placed the same way
in both.

The ends under the clock tree stage's 10 ps margin before its repair were read with the stage's hold cells removed
(hold_classes on each level's clock tree database, the flow's constraints, placement wires). FF binds at every level,
with eight to eleven times the ends of SS:

.. list-table:: Ends under 10 ps at FF before the clock tree stage's repair (count / total shortfall ps)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Grade
     - Release 3.0
     - Typical end in release 3.0 (launch / capture / data at FF, ps)
   * - scan hops
     - 61 / 2,187
     - 74 / 2,235
     - 104 / 2,660
     - u_update.message[41] into message[39]/SI: 115.9 / 137.8 / 51.8
   * - inputs cfg and req
     - 63 / 918
     - 62 / 669
     - 65 / 1,306
     - port budgets from the reference register at about 100 ps
   * - inputs link_data, link_valid
     - 721 / 6,200
     - 721 / 7,049
     - 653 / 5,064
     - link_data[43] into u_link_fifo.memory[11][40]: 54.8 / 64.3 / 23.1
   * - macro pins
     - 18 / 8
     - 149 / 634
     - 434 / 7,339
     - u_update.write_data[105] into g_macro[3] wdata_in[41]: 115.4 / 134.5 / 65.0
   * - within a unit
     - 9 / 595
     - 5 / 506
     - 7 / 536
     - link FIFO write pointer into its synchronizer, scan_clk
   * - between units
     - 47 / 2,970
     - 50 / 3,236
     - 50 / 4,082
     - u_link_fifo.memory[14][21] into u_update.message[21]: 55.6 / 148.8 / 85.3
   * - all
     - 922 / 12,908
     - 1,065 / 14,386
     - 1,318 / 21,061

The extra ends are the macros' write pins (384 wdata_in, 42 waddr_in, 6 wen_in and 2 wmask_in of macros 2 to 7),
whose data delay is unchanged (median 65.0 against 63.7 ps) and whose write clock arrives a median 19.1 ps after the
launching registers, against 1.4 ps in release 1.2. The between-unit and scan ends keep their counts but lose more: the
core tree lands 18 to 20 ps later at FF than release 1.2's while the link tree does not, and the link FIFO's words
reach the core domain in capture mode, where one scan clock runs both trees. Most of the shortfall of the scan hops and
of the FIFO's words into u_update.message is the constraints' 60 ps of hold uncertainty on u_update.message's clock
pins, which every level carries. The class of the global-route repair's 1,349 cells follows from the spread tree
above: 989 of them are between registers.

Hold inside the partition, flat against alone
---------------------------------------------

hold_gap times the compact top flat at FF (the four partitions' netlists and extracted wires with the top's) and matches
each end inside u_part0 to sign-off's table of the partition alone. Among the 8,064 ends within 20 ps of the 10 ps
margin in func, shift and capture, flat timing reads hold a median 0.3 ps better and at worst 2.4 ps worse
(u_link_fifo.read_gray[4]/SI); over every end under 60 ps the worst is 3.0 ps. With sign-off's own parasitics in the
flat session the gaps fall to 0.1 ps (0.7 ps at a macro pin), so they come from the two extractions, not from the
partition's place in the top. u_part3, whose clock reaches its root buffer about 15 ps earlier, reads within 0.03 ps
of u_part0 on 6,725 common ends.

.. list-table:: Flat less alone, ends within 20 ps of the margin, ps
   :header-rows: 1

   * - Class
     - Ends
     - Median
     - Worst
   * - scan hops
     - 6,411
     - +0.2
     - -2.4
   * - register to register
     - 210
     - +0.2
     - -0.5
   * - macro pins
     - 736
     - +0.1
     - -0.9
   * - partition inputs
     - 707
     - +34.5
     - +9.4

The margin of 10 ps was carried over from release 1.2's reading of 4 to 6 ps. On the compact levels the measured gap is
3.0 ps at most, and sign-off read release 3.0's partition hold at +11.6 ps where the flow had +10.7 ps.

Read slots into the region test
-------------------------------

The worst setup path at func SS in release 3.0 runs from u_region_test.read_slot[4] to u_region_test.entry[5]. The two
leaves lie 24.6 ps apart in sign-off's report (launch leaf clkbuf_leaf_55 at 177.5 ps late, capture leaf clkbuf_leaf_69
at 152.9 ps early). Of that, 17.8 ps is the derate on the shared path up to clkbuf_3_3__f_core_clk, which sign-off
returns as clock reconvergence pessimism; the leaves themselves differ by 6.8 ps. The 26 ps named in the record
"Compact floorplan" was that raw difference, not a skew between the leaves.

The flow and sign-off differ on the data path. rc_compare on the partition's routed wires reads the flow's scaled
extraction within 0.5% of sign-off's over all nets, but by net size sign-off gives small nets less capacitance and long
nets more. The region test's read slot paths drive nets of 13 to 23 fF, where sign-off reads 4 to 6% more:

.. list-table:: Sign-off over the flow's routed extraction, release 3.0's partition, by the flow's net capacitance (rc_compare)
   :header-rows: 1

   * - Net capacitance fF
     - Nets
     - Sign-off / flow
   * - under 0.35
     - 10,753
     - 0.902
   * - 0.35 to 1.4
     - 6,093
     - 0.930 to 0.960
   * - 1.4 to 5.6
     - 3,497
     - 0.995 to 1.019
   * - 5.6 to 22.4
     - 1,355
     - 1.028 to 1.047
   * - above 22.4
     - 12
     - 1.054

The grade's top met the same pattern with a table of factors by net size; the compact partition has none.

Inputs of the compact top
-------------------------

The port reference check of release 3.0 gives each group's hold at FF with the delay of its hold cells. The repair
aims every input at the top's hold margin of 6.5 ps and reads the inputs with 6 ps less minimum input delay, so an
input is repaired to 12.5 ps, 7.5 ps beyond sign-off's 5 ps, before any cell rounds it up. A scratch session of the
routed repair on attempt A1's top (after this diagnosis' first fixes) showed the rounding: link0_data[33] stood at
-8.0 ps, needed 14.5 ps, and took one HB2xp67 of 21.3 ps. The kit's delay cells give about 15, 22, 29 and 38 ps at FF
(HB1 to HB4 at a small load). The flow reads every group within 3.3 ps of sign-off, so a 6 ps input margin on top of the
6.5 ps repair margin counts the same allowance twice.

.. list-table:: Release 3.0's compact top, hold at FF (sign-off)
   :header-rows: 1

   * - Group
     - Binding mode
     - Hold ps
     - Hold cells ps
   * - link0
     - func
     - 28.0
     - 30.5
   * - scan_en
     - capture
     - 26.8
     - 62.4
   * - route_out_credit
     - shift, capture
     - 25.5
     - 41.0
   * - chunk_in
     - shift, capture
     - 22.9
     - 55.1
   * - link1
     - func
     - 22.1
     - 30.4
   * - scan_in
     - shift, capture
     - 21.8
     - 61.7
   * - link3
     - shift, capture
     - 20.8
     - 30.3
   * - s_axi
     - func
     - 20.4
     - 30.5
   * - link2
     - shift, capture
     - 19.1
     - 0.0

route_out_credit's cell is the fixed HB4xp67 ahead of the credit register, a setting of the grade's top, where the
compact top needs about 20 ps. The grade's top held eight groups to 13.3 ps with the same settings because its link
inputs needed more delay than one cell's step (its link0 had no cell and link1 one of 21.1 ps).

Power
-----

power_groups divides sign-off's power at the workload (TT) by cell group:

.. list-table:: Partition power by group, mW
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 3.0
     - Difference
   * - clock tree (206 to 213 cells)
     - 2.543
     - 2.624
     - +0.081
   * - registers
     - 5.718
     - 5.700
     - -0.018
   * - macros
     - 29.220
     - 29.222
     - +0.002
   * - hold cells (1,109 / 3,174)
     - 0.279
     - 0.502
     - +0.223
   * - setup and slew repair
     - 0.722
     - 0.753
     - +0.031
   * - port buffers
     - 0.063
     - 0.082
     - +0.019
   * - other logic
     - 1.226
     - 1.330
     - +0.104
   * - total
     - 39.771
     - 40.214
     - +0.443

Leakage of the standard cells is 10.7 uW against 1,031 uW in the macros, so threshold swaps change little at TT. Half of
the difference is the hold cells. Most of the rest is switching on wires: the compact partition's routed signal wire is
163,800 um against release 1.2's 141,256 um, and the 2,503 nets over 20 um carry 98,100 um of it against 79,100 um on
2,141 nets. Shorter wires in the denser core were the reading in the record "Compact floorplan"; the routed layouts
show the opposite, longer nets around the macro row. The top's own cells draw 13.0 mW against 12.7 mW in release 1.2's
top, of which 0.23 mW is the 3,269 setup repair buffers against 2,925.

Fixes that follow
-----------------

- Both compact levels read their constraints before the global route as well as on the wires (constraints_before_route).
- The compact partition places each write clock gate on the rows just past its macro's end, beside the clock pin
  (macro_clock_gate_beside_pin).
- The compact partition's routed extraction takes factors by net size, fitted on its own routed wires.
- The compact partition's hold margin follows the measured flat gap of 3.0 ps; the setup margins follow the measured
  gap between the flow and sign-off after the extraction fit.
- The compact top's inputs are repaired to the margin once (input margin derived from the 3.3 ps gap), and the credit
  register's fixed cell is sized to its need.

Not read
--------

The hold classes of the global route stage. Sign-off's own timer on the
flat design. The top's hold cells by group were counted, not traced end by end.
