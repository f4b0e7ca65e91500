Compact floorplan
=================

Release 3.0 lays release 1.2's partition and release 2.2's top out anew in a smaller outline (specification, section
Compact derivative). Every attempt below is a full layout of hzf_part_compact from its synthesis, at the flow's eight
threads, judged at the first global route (the router's congestion report and the worst setup endpoints before the
global-route repair) and then on the routed layout. The first attempt sized the core from the synthesized cells at 66%
and froze the outline. The row's height and the pairs' positions were then tried on the frozen outline, and sign-off's
timing (``--only timing``, an output folder of its own) on the chosen floorplan set the remaining changes.

Cause and fix
-------------

The first routed partition (attempt A) took 3,035 um2 of cells, 67.1% of its core of 110.484 x 71.280 um. The outline
was frozen from it: (3,035 + 2,247.2) / 0.66 = 8,003 um2, a core of 111.456 x 71.820 um and a die of 113.616 x 73.980 um
(8,405.3 um2). On that outline the macro row at the core's middle left 7 gcells over capacity at the first global
route, all in the spine-side band. Moving the row 2.16 um toward the spine starved the link side (582 gcells, 1.2% of
the die over 100%), and moving it 2.16 um toward the link side crowded the spine side (436 gcells) and brought the
routed partition down to 65.1%, too near the floor. Widening the middle gap to 5.896 um by moving pairs 1 and 2 apart
(gaps 2.008 um at both ends) raised the overflow to 22 gcells and the read data into the region test to -43.8 ps. The
row stays at the middle with three gaps of 3.304 um.

Sign-off's timing then read the chosen floorplan at -3.4 ps, on core_rst_n into the link FIFO's write pointer
synchronizer, which the flow had at +24 ps. Sign-off counts the port budgets from the register nearest the mean clock
arrival, which the layout tool's own procedure ranks over both corners at once, so the compact partition's flow now
counts them from sign-off's register at each corner, as the grade's top does, and reads its constraints on the wires
(attempt D). Sign-off then read the read slots into the region test at +14.0 ps, after the leakage recovery had left
them at the flow's 18 ps: sign-off's clock buffers are slower, and the two leaves of such a path stand 26 ps apart
there. An aim of 22 ps gave +14.4 ps, and 30 ps gives +27.4 ps (attempt F, the layout of record). (Reading of this
record, corrected in the record "Causes of the compact partition's hold cells and power": the 26 ps were 24.6 ps of
raw difference, of which 17.8 ps is derate on the shared clock path that sign-off returns as pessimism removal; the
leaves differ by 6.8 ps. The gap between the flow and sign-off lies on the data path, in long nets that sign-off's
extraction reads 4 to 6% heavier.)

The first top failed detailed routing with 1,109 markers, every one of them at the queue macros' pins: the narrower die
put the macros 0.108 um past a multiple of 0.432 um, where the released top had them 0.324 um past. The compact top's
macro script keeps the released phase. The next top routed clean, and sign-off read +22.9 ps setup and +3.9 ps hold on
one scan hop (u_delay_line_b.stage_data[44] into stage_data[54]) at FF. On the partition of attempts E and F the same
top reads +28.9 and +32.6 ps setup and +6.8 and +6.6 ps hold.

The whole sign-off of that top then failed its placement check on one repair buffer of the queue control's register
region, which the grade's regions, moved with the spine, had let overlap the east spare group by 2 um. The east spare
group moved 5 um south, clear of it, and the placement check passes (+38.6 ps setup and +6.9 ps hold at sign-off).

Sign-off's power at the workload read 173.9 mW at the top against release 1.2's 171.8 mW, 0.44 mW more in each
partition, most of it combinational, with 3,174 hold buffers against release 1.2's 1,109. One attempt (H) read the
partition's constraints before the wires again and kept the port reference: it left 1,965 hold buffers at 66.3%, but
its top stopped in the leakage recovery, whose check read an output's hold at -1.4 ps where sign-off reads it above
+44 ps, and by the partitions' combinational power it would have saved about 1.2 mW, short of the aim. Attempt F stays,
and the aim stays open in signoff/pending.

The bump plan was shown to stop the power grid stage once, with a plan of 6 x 5 on the compact top's floorplan: "bumps:
6 x 4 bumps on a 279.612 x 174.96 um die, the plan has 6 x 5".

.. list-table:: partition attempts; overflow is the router's count of gcells over capacity at the first global route
   :header-rows: 1

   * - Attempt
     - Floorplan
     - Overflow
     - Worst setup at the first global route ps
     - Flow setup / hold after recovery ps
     - Routed cells, utilization
     - Sign-off setup / hold ps
   * - A
     - core from the synthesized cells at 66%, 110.484 x 71.280 um, row at the middle
     - 24
     - -43.2
     - +19.4 / +10.9
     - 3,035 um2, 67.1%
     - -
   * - B0
     - frozen outline, row at the middle (y 19.44 um, bands 18.36 and 19.86 um)
     - 7
     - -17.5 (region test)
     - +18.5 / +10.1
     - 3,063 um2, 66.3%
     - -3.4 (core_rst_n) / +9.6
   * - B+
     - row 2.16 um toward the spine
     - 582
     - -44.0
     - +18.7 / +10.1
     - 3,092 um2, 66.7%
     - -
   * - B-
     - row 2.16 um toward the link side
     - 436
     - -29.4
     - +22.6 / +10.3
     - 2,966 um2, 65.1%
     - -
   * - C
     - row at the middle, gaps 2.008, 5.896, 2.008 um
     - 22
     - -43.8 (region test)
     - +26.8 / +10.2
     - 2,956 um2, 65.0%
     - -
   * - D
     - B0 with the port reference from sign-off's register set, constraints on the wires
     - 4
     - -54.9
     - +17.9 / +10.8
     - 3,174 um2, 67.7%
     - +14.0 (region test) / +11.7
   * - E
     - D, repair and recovery at 22 ps
     - 4
     - -54.9
     - +25.6 / +10.8
     - 3,174 um2, 67.7%
     - +14.4 (region test) / +11.7
   * - F
     - D, repair and recovery at 30 ps
     - 4
     - -54.9
     - +30.1 / +10.7
     - 3,174 um2, 67.7%
     - +27.4 / +11.8
   * - H
     - F with the constraints read before the wires
     - 5
     - -37.5
     - +30.3 / +10.5
     - 3,059 um2, 66.3%
     - - (its top stopped in the recovery)

The congestion map of attempt F at its first global route is ``doc/images/hzf_part_compact_congestion.png`` (4 gcells,
each over by one track). Attempt F's placed layout reads 63.9% (2,869 um2 of cells), so the clock trees and repairs add
305 um2, 3.8% of the core, which sets the placed floor of the floorplan check at 61%.

Not judged here: the partition's hold buffers rose from 2,049 (B0) to 3,174 with the port reference, against 1,099 in
the grade's partition at its larger outline, mostly between registers, whose wires are shorter in the denser core. The
hold repair's margin of 10 ps was kept, because flat timing reads hold inside a partition up to 6 ps below the block
alone. (Reading of this record, not measured. The record "Causes of the compact partition's hold cells and power"
found the causes: where the constraints were read only on the wires, the router found no clock nets and routed the
trees as signal nets, which spread the core clock's arrivals at the registers over 59.2 ps at SS against 11.9 ps in
release 1.2; and six write clock gates stood below the macro row, bringing the write clocks up to 42 ps late. The
routed wire was longer than release 1.2's, not shorter: 163,800 against 141,256 um. Flat timing reads the compact
partition's worst end inside it 3.0 ps below the block alone.)
