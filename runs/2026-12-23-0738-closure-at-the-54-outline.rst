Closure at the 54% outline
==========================

Runs of 2026-12-23 07:38 to 08:38 UTC: both levels rebuilt from the floorplan after each change below, each followed by
``signoff run --only slack,electrical,clocks`` on the routed level and by the project's stagger, flat timing and cell
class scripts. Experiments on the top ran in a scratch copy of the build and are marked so.

Outline
-------

The second full pass left the partition at 52.5% (2,945 um2 of routed cells and 2,247 um2 of macros in a 9,883 um2
core), because the floorplan sized the core from the synthesized cells with a 150 um2 hold allowance, a 4% repair share
and a tap share. The routed cells are 7.6% larger than the synthesized ones with scan flops, so the floorplan now grows
the synthesized area by that share and sizes the core for 54% of cells and macros. The macro row, the facing pairs, the
pin channels and the pin sides are unchanged::

    floorplan: 16617 cells 2736.7 um2 with scan, 2944.7 um2 routed, macros 2247.2 um2, core 9614.6 um2
    floorplan: die 124.308 x 81.000 um, core 122.148 x 78.840 um
    floorplan: die 300.996 x 189.000 um, core 296.676 x 184.680 um
    PASS utilization: 54.3% = (2978 um2 of cells + 2247 um2 of macros) / 9630 um2 of core, routed (54% +- 1%)

The floorplan check now reads the routed DEF. On the layout of the second full pass it fails as it should
(``FAIL utilization: 52.5% ...``).

Partition hold
--------------

The partition's hold was +1.1 ps in shift and capture at FF, at the scan inputs into the first flop of each chain, and
on the first refitted layout +2.4 ps at cfg_reverse_z. Sign-off's test modes time every port against the scan clock's
mean arrival over both clock pins, which the link flops pull early, while the flow timed the functional ports only
against the core clock. The flow SDC now carries the functional ports' test budgets, and the ECO stage repairs hold up
to the 10 ps margin rather than to zero. Sign-off then read +12.6 ps in every mode.

Stagger
-------

The stagger was 1005.8 ps at SS. The pair that set it was a link port register of link 3 (group B, 475.6 ps) against
a link FIFO flop of partition 0 (group A, 719.8 ps). The scan clock reaches the link muxes over long nets that
placement repair had buffered as signal nets, and the clock tree stage estimated those wires as signal wires. At the
link 3 mux the estimate was 1823 ps against 1671 ps routed (late edge, SS), so the shift balance took link 3 as the
latest mux, delayed every other mux to meet it, and left link 3 itself 140 ps early.

The scan clock's nets up to the muxes are now marked as clock nets at the clock tree stage, which brought the estimate
to 1713 ps, and the ECO stage measures each mux's shift edge on the extracted wires and adds balance buffers where it
is early::

    eco: shift edge through _06178_ at 536.6 ps against 571.7 ps at SS, 2 buffers of 18.7 ps to add
    eco: shift edge through _06178_ at 572.5 ps at SS

The test-mode insertion at SS fell from about 650 ps to 570 ps, and the stagger rose to 1058.0 / 1157.6 ps (SS / FF).

Two experiments on the top's tree builder, a skew bound of 20 ps and no skew on purpose, left the top trees' skew at
167 and 189 ps (the partitions' pins included) and the routed top byte-identical, so neither was kept.

What the top's cells are
------------------------

The top grew from 5,446 synthesized cells to 15,205 placed, 5,726 of them hold buffers. Half of those came from the
hold repair's own padding: with a margin of 0 or more it also pads every end that meets hold narrowly, for coupling
and variation, which sign-off does not count::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 506 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 408 hold buffers.

Sign-off read the top's hold 9 to 13 ps above the flow's own figure, so the top now aims just under zero, which leaves
the padding out, and repairs every functional input 10 ps beyond its budget instead, because the inputs' reference
register lies apart between corners and in flat timing. The lower test-mode insertion cut the rest.

.. list-table::
   :header-rows: 1

   * - top
     - hold buffers
     - placed cells
     - sign-off hold
   * - second full pass
     - 5,726
     - 15,205
     - +18.4 ps
   * - scan clock nets as clock nets, ECO shift trim
     - 5,592
     - 15,001
     - +25.0 ps
   * - hold margin 5 ps
     - 4,651
     - 14,079
     - -
   * - margin just under zero, without padding (scratch copy)
     - 2,573
     - 12,004
     - +13.7 ps
   * - inputs repaired 10 ps beyond their budgets, final
     - 2,512
     - 11,895
     - +14.6 ps

The hold buffers that stand are at the input ports (the chunk, AXI and link data inputs, whose budgets count from
the mean clock arrival with 5% derates on 440 to 570 ps of insertion) and on the scan hops between the top's own
flops, whose trees spread up to 45 ps at FF. The routed cells of both levels by class are in the specification's
floorplan section.

Flat timing in the test modes
-----------------------------

Flat timing now also times the shift mode. It read the read pointer's hold into the link domain at -1.2 ps, then the
FIFO words into the core domain at -5.4 ps, inside the partitions in shift at FF. In the test modes one scan clock runs
both clock pins. Alone, the partition sees its link flops about 80 ps ahead of its core flops, while the top sets the
shift edges behind both pins level, to within its trees' spread. The partition's flow now gives the captures of
paths between the two domains 120 ps of extra hold uncertainty into the link domain and 60 ps into the core domain. At
60 ps on all three, the read pointer still read -5.0 ps. Flat timing also judged the top's test-mode port paths
against a mean that the partitions' own flops join, where sign-off takes the mean over the top's registers. It now
judges the paths between registers and leaves the port paths to sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second full pass
     - final run of this record
   * - partition die
     - 125.8 x 82.1 um (10,327 um2)
     - 124.3 x 81.0 um (10,069 um2)
   * - top die
     - 304.0 x 191.2 um (58,118 um2)
     - 301.0 x 189.0 um (56,888 um2)
   * - partition routed utilization
     - 52.5%
     - 54.3%
   * - partition sign-off setup, hold
     - +78.7, +1.1 ps
     - +65.9, +8.0 ps
   * - top sign-off setup, hold
     - +69.6, +18.4 ps
     - +15.3, +14.6 ps
   * - stagger SS / FF
     - 1005.8 / 1082.2 ps
     - 1058.0 / 1157.6 ps
   * - flat hold func FF, shift FF
     - +9.9 ps, not timed
     - +11.2, +10.3 ps
   * - placed cells, partition and top
     - 18,489 and 15,205
     - 19,030 and 11,895

What was left: the top's setup margin is +15.3 ps (func, SS), down from +69.6 ps, since the top's flow setup figure
moves by 20 to 40 ps between rebuilds. The partition's hold margin in shift and capture at FF is +8.0 ps. These runs
are not the sign-off of record: that is the clean whole run that follows.

Whole sign-off runs on these layouts, before the clean run, failed only where expected. At the partition (08:40) the
goals check asked for the pending row of the met outline goal to be removed, and the record check found the moved
outline figures. At the top (09:00) the levels check read the partition's failed trial report, and the record check
found the moved figures. Every other check passed at both levels.

The top's early sign-off was tried on its placed database. The timer refused it (``Error: incompatible database schema
revision 0.139 > 0.129``), so CI gives it the placed DEF, on which lock, placement, sdc, constrained and exceptions
pass in 53 s; the crash of the earlier session did not recur.
