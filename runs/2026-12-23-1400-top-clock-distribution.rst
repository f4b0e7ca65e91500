Top clock distribution and hold repair
======================================

Runs of 2026-12-23 12:45 to 15:30 UTC. The routed 1.0 layout (run "Release 1.0 sign-off") was read first, then the
top was rebuilt from the clock tree stage in a scratch copy of the build after each change, each followed by
``signoff run --only slack,electrical,clocks`` and by the project's stagger and clock tree scripts. The partition was
not changed.

What set the hold repair
------------------------

Every input's hold counts from the mean clock arrival, through a reference register (``-reference_pin``) whose early
arrival launches the data, against the capturing register's late arrival. Both carry 5% derates over the whole
insertion and share no common path that the timer credits, so each input needs about a tenth of the insertion as hold
delay, on top of the hold time, the 8 ps of uncertainty and the capturing register's distance from the mean. One bit
of each interface, timed on the 1.0 layout in one session for each mode and corner, on the layout's own extraction
(hold slack in ps, with 1.0's hold buffers in place)::

    interface          func SS  func FF  shift SS  shift FF  capture FF  reference in shift
    chunk_in_data[5]     140.4     59.8     115.2      43.0        43.0  u_delay_line_a.stage_data[124]
    route_out_credit     177.0     77.5     109.1      44.6        44.6  (scan clock fall, same register)
    s_axi_wdata[3]       117.0     46.6      85.6      32.8        32.8  u_delay_line_a.stage_data[124]
    link0_data[3]        118.3     49.5      49.9      20.2        20.2  u_delay_line_a.stage_data[124]
    link1_data[3]         79.7     26.8      64.7      12.4        12.4  (scan clock fall, same register)
    link2_data[3]        107.8     45.1      52.3      22.9        22.9  u_delay_line_a.stage_data[124]
    link3_data[3]         81.9     29.3      62.9      11.3        11.3  (scan clock fall, same register)
    scan_in[35]          172.5     65.7     104.7      32.9        32.9  (scan clock fall, same register)

The test modes at FF set the repair on every interface. There the reference is the scan clock's mean over the top's
registers of both groups, and the chunk input register's late edge at FF came 46.7 ps after the reference's early one
(305.5 against 352.2 ps). Each bit still kept 11 to 45 ps more hold than sign-off needs, because:

* the clock tree stage repaired hold on the placement estimate, which before repair read the chunk inputs at -100 ps
  (shift, SS) and -66 ps (func, FF), 20 to 30 ps worse than the routed and extracted layout;
* the flow repaired every input 10 ps beyond its budget;
* each hold buffer (BUFx2, BUFx4) gives 11 ps at FF and twice that at SS, and a repair that meets both corners leaves
  the other corner with the surplus.

The shift insertion was 597 / 643 ps at SS (groups A / B) against 398 ps in func, because the scan clock reached the
far muxes over signal buffers that the repair after the clock trees had put on its long nets (an INVx1, a BUFx3, a BUFx6f
and a BUFx2 on the way to link 3), and the shift balance then delayed every other mux by 7 to 21 BUFx2 to meet the
latest one.

The top's own trees (insertion 398 ps at func SS, skew 70 ps with the partitions' flops) follow the partitions: the
core_clk pins arrive at about 240 to 270 ps and the partitions' trees add 125 to 175 ps. The builder already takes
that internal latency from the partition's Liberty view (its minimum and maximum clock tree paths). Its skew bound
and no-skew settings had left the routed top byte-identical (run "Closure at the 54% outline"), so the functional
trees were left as they are.

Changes
-------

1. The scan clock's way to each mux is a trunk of its own: one branch of BUFx12 clock buffers from the scan port's
   buffer (group A) or from the inverter, now an INVx8 (group B), a buffer every 45 um along the north band, the west
   strip, the channel and the south band, with one at each corner. Seven branches, 24 buffers.
2. The top repairs hold on its global routes and on the extracted wires only, not on the placement estimate.
3. The flow SDC no longer moves any input's minimum delay 10 ps beyond its budget, in either kind of mode.
4. The kit's delay cells (HB1xp67 to HB4xp67, RVT), which the platform bars, are freed for the hold repair alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - top, scratch build
     - hold buffers
     - chunk inputs
     - sign-off setup, func SS
     - sign-off hold
     - shift insertion SS, A / B
   * - 1.0 layout
     - 2,512
     - 890
     - +15.3 ps
     - +14.6 ps
     - 597 / 643 ps
   * - 2: no hold repair on the placement estimate
     - 2,373
     - 864
     - -
     - -
     - -
   * - 1 to 3: scan clock trunk, inputs at their budgets
     - 2,354
     - 759
     - +16.7 ps
     - +13.9 ps
     - 494 ps (balance target)
   * - 1 to 4: with delay cells
     - 1,124
     - 236
     - +44.6 ps
     - +13.9 ps
     - 508 / 539 ps

Change 2 alone moved the repair to the route stage, which still inserted 2,291 buffers on the global routes: with
buffers the count follows the delay that each bit needs, and only the delay cells cut it. With the trunk the latest
mux is now the group-A core mux (0 balance buffers), and the shift balance added 0 to 14 buffers to the others::

    cts: scan clock trunk, 0 signal buffers removed, 1 inverters resized, 7 branches with 24 buffers
    cts: shift edge through _05970_, 0 buffers, flops centred at 493.6 ps against 493.6 ps at SS
    cts: shift edge through _06178_, 0 buffers, flops centred at 486.6 ps against 493.6 ps at SS

The stagger script read 1082.0 / 1139.4 ps at SS / FF (1058.0 / 1157.6 ps in 1.0).

Failed and left open
--------------------

The first two builds of change 1 stopped in the clock tree stage (``invalid command name "NULL"``): the buffer
removal read a net that it had already deleted, and a mux that takes the scan clock on two pins was built twice. Both
were fixed before the runs above.

The flow's own setup figure at the end of the ECO stage was +26.9 ps where sign-off read +44.6 ps, on the same path
(link3_valid into u_link_port3.part_data[32]). Timed by one corner alone with the flow's extracted wires it is still
+27.4 ps, so the difference lies in the extraction: with sign-off's own, the reference register's clock arrives 6.9 ps
earlier and the capturing register's 6.0 ps later, in line with the 9% more wire capacitance that the layout's
extraction gives (tools README). The aim of a flow figure within 10 ps of sign-off's is not met.

The inputs still keep hold surplus at their binding corner, because the repair works on the global routes and the
delay cells come in steps of 10 to 40 ps at FF. No stage takes surplus hold delay out again. The same bits on the
layout of the run "Release 1.1 sign-off", timed alike on the layout's own extraction (hold slack in ps)::

    interface          func SS  func FF  shift SS  shift FF  capture FF
    chunk_in_data[5]     121.4     53.4      98.9      39.1        39.1
    route_out_credit     147.3     50.8      92.7       3.7         3.7
    s_axi_wdata[3]       103.2     41.2      73.7      32.3        32.3
    link0_data[3]         93.3     38.7      44.4      24.7        24.7
    link1_data[3]         72.3     26.7      70.5      15.8        15.8
    link2_data[3]        114.0     48.8      74.9      25.8        25.8
    link3_data[3]         97.7     38.6      94.9      16.6        16.6
    scan_in[35]          178.5     70.0     123.9      22.8        22.8

The project's two new scripts were each seen to fail on a bad input::

    FAIL clock trees: no build/hzf_top/missing.spef
    FAIL hold_buffers: /tmp/cut.def: no COMPONENTS section
    FAIL hold_buffers: /tmp/bad2.def: net _01027_ names hold_unknown/A, which no component or LEF pin gives
