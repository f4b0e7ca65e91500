Release 2.0 sign-off
====================

Runs
----

The first whole run was one ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 9ff1ac7 with an empty
build folder under /var/cache, started at 01:39 UTC on 2026-12-24. It gave SIGNOFF PASS at all four configurations
(hzf_part 29 passed, hzf_top_eco 31, hzf_part_1250 29, hzf_top_1250 31, the frozen check passing at both tops) and had
passed the grade's IR script when the machine restarted at about 03:20, during the project's scripts. Its build folder
was lost, so the make did not finish and its result is not counted. Its recorded figures are the grade's rows of
runs/signoff.csv (commit 6741d45). Its released layouts (DEF, netlist and GDS of hzf_part, hzf_top and hzf_top_eco) had
been compared with a clean build of release 1.2's commit 10c3a5d and were identical.

The run of record is one ``make -j 2 signoff SIGNOFF_RECORD=--record`` on a clean clone of commit f4d00c5 with an
empty build folder under /var/cache, from 03:27 to 04:26 UTC (3,514 s). The first try at that commit's parent stopped
at once, because with two jobs make looked for release 1.1's scan chain file before the placement that writes it, and
f4d00c5 gives that file and the top's bump feed points rules of their own (no stage's inputs changed). The run built
release 1.1's two levels, the ECO into release 1.2's top, and the grade's two levels, each to GDS, checked the frozen
exceptions against the ECO's record and the grade's pin scripts against release 1.2's routed layouts, wrote the
hand-off views of both grades, ran the whole sign-off of the four configurations with the figures recorded, and ran
every script of the project on both grades' layouts. The make ended with exit code 0. The recorded figures came out
equal to those of the first run: runs/signoff.csv did not change.

::

    eco: the frozen exceptions match the ECO's record
    grade: the pin scripts match the released layouts
    SIGNOFF PASS hzf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS hzf_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_1250: 31 passed; not applicable: antenna, rebuilt, record
    make signoff exit 0 after 3514 s

Release 1.2's two configurations gave the figures of the run "Release 1.2 sign-off" to the digit (setup +65.9 and
+44.6 ps at func SS, hold +8.0 and +13.9 ps, power 39.771 and 171.825 mW; frozen: 331 cells added, 62 removed, 0 resized,
0 moved, 631 nets routed again).

hzf_part_1250::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  lvs          7 of 7 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 232 s
    PASS  routing      6 of 6 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  macros       7 of 7 items passed, 334 s
    PASS  rtl          6 of 6 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 426 s
    PASS  electrical   19 of 19 items passed, 426 s
    PASS  slack        54 of 54 items passed, 426 s
    PASS  corners      14 of 14 items passed, 426 s
    PASS  coverage     3 of 3 items passed, 470 s
    PASS  bench        16 of 16 items passed, 522 s
    PASS  drc          3 of 3 items passed, 532 s
    PASS  power        4 of 4 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  ir           2 of 2 items passed, 563 s
    PASS  constrained  26 of 26 items passed, 571 s
    PASS  clocks       18 of 18 items passed, 571 s
    PASS  exceptions   3 of 3 items passed, 571 s
    PASS  sdc          33 of 33 items passed, 571 s
    PASS  mutants      2 of 2 items passed, 580 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

hzf_top_1250::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  frozen       4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  electrical   19 of 19 items passed, 50 s
    PASS  slack        54 of 54 items passed, 50 s
    PASS  crossings    9 of 9 items passed, 52 s
    PASS  corners      14 of 14 items passed, 53 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  clocks       30 of 30 items passed, 140 s
    PASS  constrained  26 of 26 items passed, 144 s
    PASS  exceptions   3 of 3 items passed, 156 s
    PASS  sdc          38 of 38 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  macros       11 of 11 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  power        8 of 8 items passed, 327 s
    PASS  bench        21 of 21 items passed, 328 s
    PASS  routing      6 of 6 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  gatesim      24 of 24 items passed, 439 s
    PASS  rtl          6 of 6 items passed, 451 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_top_1250: 31 passed; not applicable: antenna, rebuilt, record

The frozen check of hzf_top_1250 holds the ports, pins, pin order and outline of release 1.2's top (hzf_top_eco). Its
placement figures (4,606 cells added, 4,067 removed, 2,881 resized, 6,646 moved, 13,679 nets routed again) are printed
and not bound, since the grade is laid out anew. The grade's mutants check ran on release 1.2's patched RTL with the
bench at 800 ps and left the survivors of release 1.2 (all 90%, control 95% at the top; 100% and 95% at the partition).

The project's scripts on the grade's layouts
--------------------------------------------

::

    check_floorplan hzf_part_1250: PASS   (utilization 54.6% = (3008 um2 of cells + 2247 um2 of macros) / 9630 um2)
    check_floorplan hzf_top_1250: PASS
    check_scan hzf_part_1250: PASS        (8 chains, lengths 507 to 508, 4060 flops, 6 lockup latches)
    check_scan hzf_top_1250: PASS         (6 chains, lengths 302 to 327, 1887 flops, 9 lockup latches)
    SCAN SHIFT PASS 38 chains 18127 flops 540 shifts
    PASS build/hzf_part_1250/6_final.v: 19351 cells, SLVT 72 (0.4%), LVT 424, RVT 18855 (SLVT at most 35%)
    PASS build/hzf_top_1250/6_final.v: 11255 cells, SLVT 464 (4.1%), LVT 433, RVT 10358 (SLVT at most 35%)
    PASS hzf_part_1250: 186 swaps, every instance kept its function and footprint, SLVT 0.4% after recovery (at most 35%)
    PASS hzf_top_1250: 1816 swaps, every instance kept its function and footprint, SLVT 4.1% after recovery (at most 35%)
    PASS stagger shift SS: separation 1052.0 ps (A to B 1146.0, B to A 1052.0) (limit 1000 ps)
    PASS stagger shift FF: separation 1123.6 ps (A to B 1173.3, B to A 1123.6) (limit 1000 ps)
    PASS flat setup func SS: worst slack 17.6 ps between registers (limit 0 ps), u_intake.input_chunk[33]$_DFF_P_/QN -> u_intake.request_valid[2]$_DFF_P_/D
    PASS flat hold func SS: worst slack 21.3 ps between registers (limit 0 ps)
    PASS flat setup func FF: worst slack 235.0 ps between registers (limit 0 ps)
    PASS flat hold func FF: worst slack 6.9 ps between registers (limit 0 ps), u_event_stretch.stretched[1]$_DFF_P_/QN -> u_axi.error_flags[1]$_DFF_P_/D
    PASS flat setup shift SS: worst slack 376.8 ps between registers (limit 0 ps)
    PASS flat hold shift SS: worst slack 33.3 ps between registers (limit 0 ps)
    PASS flat setup shift FF: worst slack 751.7 ps between registers (limit 0 ps)
    PASS flat hold shift FF: worst slack 13.9 ps between registers (limit 0 ps)
    PASS ir hzf_part_1250 func VDD: 0.277% at 1.25 x peak (0.221% at 45.9 mW) (limit 0.6%)
    PASS ir hzf_part_1250 func VSS: 0.213% at 1.25 x peak (0.170% at 45.9 mW) (limit 0.6%)
    PASS ir hzf_top_1250 func VDD: 1.086% at 1.25 x peak (0.869% at 200.0 mW) (limit 2.4%)
    PASS ir hzf_top_1250 func VSS: 1.154% at 1.25 x peak (0.923% at 200.0 mW) (limit 2.4%)
    PASS ir hzf_part_1250 shift VDD: 0.096% at 1.25 x peak (0.077% at 17.6 mW) (limit 0.6%)
    PASS ir hzf_top_1250 shift VDD: 0.448% at 1.25 x peak (0.359% at 75.0 mW) (limit 2.4%)
    RESET CHECK PASS 0 unknown control outputs (limit 0)

The same scripts passed on release 1.2's layouts with the figures of its release record (stagger 1082.2 and 1138.9 ps,
flat setup +38.1 ps at func SS, IR 1.020% VDD at the top). The IR script counts each register file at 3.11 pJ per core
cycle, 3.889 mW at 1.25 GHz. Its functional power of the grade's top (200.0 mW) is that of the workload's busiest
128-cycle window, so it lies above sign-off's 188.6 mW over the whole workload. The hold cells by interface after the last swap round (the
hold cell report) are 1,515 in the grade's partition (1,109 in 1.2), most of them between registers (896) and on the
link data inputs (175), and 1,090 at the grade's top (1,127 in 1.2), with one on the credit input.

The SLVT cells that the leakage recovery left were counted on the routed netlists by the registers that each cell's
fan-out reaches first. At the grade's top (464 SLVT cells, 4.1%) 199 are flops of the counters and 64 lie in their
increment logic, 35 feed the output queue's control, 37 the intake's registers, and 85 reach only ports, the queue
macros or the partitions' pins. In the grade's partition (72 cells, 0.4%) 22 are flops of the region test and its
inputs, 23 feed the window address, and 10 reach only ports or the register files.

Worst paths at func SS
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - Path
   * - hzf_part (1.2, 888.8 ps)
     - +65.9 ps
     - u_link_fifo.read_pointer[2] into u_update.message[7]
   * - hzf_top_eco (1.2, 888.8 ps)
     - +44.6 ps
     - link3_valid into u_link_port3.part_data[32]
   * - hzf_part_1250 (800 ps)
     - +17.9 ps
     - scan_in[3] into u_update.message[38] (SI), a scan port in func at 40% of the period
   * - hzf_top_1250 (800 ps)
     - +9.7 ps
     - u_output.credit[6] into u_output.write_pointer[6]
   * - flat, grade (800 ps)
     - +17.6 ps
     - u_intake.input_chunk[33] into u_intake.request_valid[2], between registers on the flow's extraction

Each sign-off figure is its configuration's slack session; the flat figure is the project's flat timing script on the
grade's routed top with its four routed partitions.

The AXI to core paths (review case G1) were read once more in the flat timing script's session on the grade's layouts
(func SS, with a report of the worst paths from axi_clk to core_clk and back added to a scratch copy of the script).
Between registers the worst AXI to core path is the counter clear, u_axi.counter_clear into
u_counters.dropped_count[63], at +44.8 ps; sign-off's slack table gives that endpoint's worst path from core_rst_n at
+125.1 ps, so sign-off reads the clear at +125.1 ps or more. The worst core to AXI path is the counter read,
u_counters.kept_count[73] into u_axi.s_axi_rdata[9], at +111.2 ps in the flat session and +114.6 ps in sign-off. The
flat session's worst AXI path overall runs from u_axi.die_map[5] to the port chunk_in_ready (+12.0 ps against the
flow's port reference), a port budget that sign-off judges: it reads chunk_in_ready's worst path at +145.1 ps. The
80 ps between the two readings of the counter clear were not traced further.

Review cases of the grade
-------------------------

The covers that the review table names for this run, with their figures (sign-off's slack tables unless named):

* G1: counter clear into the counters +44.8 ps in the flat session and +125.1 ps or more in sign-off; counter reads
  into s_axi_rdata +114.6 ps (above).
* G2: into the gather registers at least +336.3 ps (u_output.gather_valid) and +379.8 ps (rsp_hidden of u_part2 into
  gather_hidden[2]); out of them +12.6 ps (gather_mask[0] into u_counters.kept_count[26]); stagger 1052.0 and 1123.6 ps.
* G3: the floorplan check passes on the grade's routed partition at 54.6% (3,008.5 um2 of cells, under 3,049); the
  hold cell report gives 1,515 hold cells in the partition and 1,090 at the top after the last round.
* G4: sdc passed 33 of 33 (partition) and 38 of 38 (top), constrained 26 of 26 at both, with every bound at 0.8 ns
  (max_delays_ns=0.8 in both figure lines).
* g5: route_out_credit into u_output.credit_pulse, setup / hold: func +37.0 / +99.4 ps at SS and +178.7 / +41.9 ps at
  FF; shift and capture +1172.5 / +70.8 ps at SS and +1343.8 / +2.6 ps at FF.
* g6: the bench's reset runs at 800 ps passed within sign-off's bench check (21 of 21 items at the top, 16 of 16 at
  the partition).
* g7: the project's IR at 1.25 x peak with each macro at 3.889 mW in func and 1.244 mW in shift (above).

The cone that would bind next
-----------------------------

At the grade's top the next endpoints at func SS are the output queue's count (u_output.queue_count[2] into
queue_count[7], +11.7 ps), the counters from the gather registers (u_output.gather_mask[0] into
u_counters.kept_count[26], +12.6 ps) and the credit counter into the event stretcher (+19.0 ps), all in the east strip.
The link port inputs follow at +37.1 ps (link3_valid into u_link_port3.part_data[30]). In the grade's partition the next
are the core reset into the link FIFO's write pointer synchronizer (+18.3 and +18.8 ps, its one-period bound) and the
link FIFO's read pointer into u_update.message (+18.8 ps). In capture at SS the grade's top binds on the scan enable's
hand-over from group A to group B (u_scan_enable_a.scan_en_registered into u_scan_enable_b.scan_en_registered, half a
scan period, +81.5 ps against +746.6 ps in release 1.2): the grade's slew and timing repairs rebuilt group A's scan
enable net as a chain of 18 buffers and a hold cell, 1.04 ns long, with group B's register at its far end. It meets
sign-off's limit and is listed as a weakness.

Before and after
----------------

.. list-table:: Every target, release 1.2 against the grade (sign-off unless named)
   :header-rows: 1

   * - Target
     - hzf_part, 1.2
     - hzf_part_1250
     - hzf_top, 1.2
     - hzf_top_1250
   * - setup, func SS / FF
     - +65.9 / +190.6 ps
     - +17.9 / +139.5 ps
     - +44.6 / +240.8 ps
     - +9.7 / +178.7 ps
   * - setup, shift SS / FF
     - +117.3 / +231.6 ps
     - +70.5 / +220.2 ps
     - +410.3 / +749.3 ps
     - +361.4 / +736.1 ps
   * - setup, capture SS / FF
     - +117.3 / +231.6 ps
     - +70.5 / +220.2 ps
     - +410.3 / +749.3 ps
     - +81.5 / +680.7 ps
   * - hold, func SS / FF
     - +33.5 / +10.4 ps
     - +32.8 / +11.4 ps
     - +44.2 / +13.9 ps
     - +39.0 / +13.3 ps
   * - hold, shift SS / FF
     - +25.4 / +8.0 ps
     - +32.8 / +13.6 ps
     - +44.2 / +13.9 ps
     - +39.0 / +2.6 ps
   * - hold, capture SS / FF
     - +25.4 / +8.0 ps
     - +32.8 / +11.4 ps
     - +44.2 / +13.9 ps
     - +39.0 / +2.6 ps
   * - flat setup / hold between registers, func SS / FF (project's script)
     - 
     - 
     - +38.1 / +11.2 ps
     - +17.6 / +6.9 ps
   * - flat setup / hold between registers, shift SS / FF (project's script)
     - 
     - 
     - +413.1 / +13.0 ps
     - +376.8 / +13.9 ps
   * - DRC, router markers, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - latency, chunk and update rates (bench)
     - 
     - 
     - 9 cycles, 100%, 100%
     - 9 cycles, 100%, 100% at 800 ps
   * - stagger, SS / FF (project's script)
     - 
     - 
     - 1082.2 / 1138.9 ps
     - 1052.0 / 1123.6 ps
   * - static IR at 1.25 x peak, func VDD / VSS (project's script)
     - 0.245% / 0.305%
     - 0.277% / 0.213%
     - 1.020% / 1.068%
     - 1.086% / 1.154%
   * - static IR at 1.25 x peak, shift VDD / VSS (project's script)
     - 0.094% / 0.116%
     - 0.096% / 0.097%
     - 0.464% / 0.421%
     - 0.448% / 0.429%
   * - static IR at the workload, VDD / VSS
     - 0.121% / 0.154%
     - 0.173% / 0.136%
     - 0.470% / 0.921%
     - 0.515% / 1.009%
   * - power at the workload (TT)
     - 39.8 mW
     - 43.6 mW
     - 171.8 mW
     - 188.6 mW
   * - routed utilization (project's script)
     - 54.3%
     - 54.6%
     - 
     - 
   * - SLVT share (project's script)
     - 1.5%
     - 0.4%
     - 8.9%
     - 4.1%
   * - scan chains
     - 8 x 507 to 508
     - 8 x 507 to 508
     - 302 to 331
     - 302 to 327
   * - synthesized, placed cells, cell area
     - 16,617, 19,030, 2,977.9 um2
     - 16,578, 19,351, 3,008.5 um2
     - 5,513, 10,716, 1,402.0 um2
     - 5,505, 11,255, 1,448.6 um2
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95%
     - 90% / 95%
     - 90% / 95%

The flow against sign-off
-------------------------

The grade's stages read the correlated extraction (run "RC correlation on release 1.2"). Their finish stage gave the
worst setup at +18.1 ps (partition) and +11.2 ps (top), against sign-off's +17.9 and +9.7 ps. Endpoint by endpoint,
sign-off's 20 worst func SS endpoints of its slack table were compared with the finish stage's endpoint report, which
lists only the worst endpoints of each path group, so 14 (partition) and 9 (top) of the 20 could be compared: the flow
reads them on average 0.1 ps (partition, -7.9 to +6.4 ps) and 1.2 ps (top, -9.2 to +11.8 ps) above sign-off. The
partition is within 10 ps on every endpoint compared. The top is not on u_output.write_pointer[6], which the flow reads
at +21.5 ps against sign-off's +9.7 ps, from the clock network (signoff/pending, aim:hzf_top_1250:flow_setup_figure).
Hold does not correlate at the ports: the finish stage read -16.6 ps at the top on a port path that sign-off times at
+2.6 ps or more, since the two timers count port budgets from different reference registers.

Release 1.2's layouts were then built again from a clean checkout of its own commit 10c3a5d with an empty build folder
(``make layout-hzf_part layout-hzf_top layout-hzf_top_eco``, 05:52 to 05:55 UTC). The DEFs, netlists and GDS of
hzf_part, hzf_top and hzf_top_eco came out byte for byte those of this run, so the tree of release 2.0 rebuilds release
1.2 as released. The routed DEFs of the run (SHA-256)::

    05a8a1ce7554c56947aa8dc5a246ebdcaf6a9fcb3f9e766adc7c148101092860  hzf_part/6_final.def
    d37fd6327ddf4f67afe5a44287cb7627b646dc325f71d64fba93d07a69a25cf2  hzf_top/6_final.def
    5faf5070ff8d817c329a22560b3ee44ae449e926ab6cd4cb538055bf5f2e4b4d  hzf_top_eco/6_final.def
    dbe97a1e1ae2069a269d9ee1d8d94fd18692002db74ece909394f4afb58a9700  hzf_part_1250/6_final.def
    094a07bc705a5910c8f02f0d6f5ece40be8633bbf750a470996a7d8cc35076cc  hzf_top_1250/6_final.def

Release runs
------------

``signoff run --release -j 8`` on the same build, one configuration after the other, at commit f4d00c5, from 04:34 to
05:31 UTC::

    SIGNOFF PASS hzf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels             (697 s)
    PASS  faults       6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hzf_top_eco: 32 passed; not applicable: antenna, rebuilt                         (1,030 s)
    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hzf_part_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (656 s)
    PASS  faults       2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hzf_top_1250: 32 passed; not applicable: antenna, rebuilt                        (1,051 s)
    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       18 of 18 items passed

Nothing was open at any of the four. The grade's faults that are planted only at a release were caught: a leakage
recovery swap that changes a cell's footprint (hzf_part_1250), and at hzf_top_1250 the grade's constraints at release
1.2's period, which the flat timing script must fail at func SS, and the stagger's shift balance cells removed, which the
stagger script must fail. The record check compared the build's figures with runs/signoff.csv and passed at all four.

CI
--

``.ci/run`` on a clean clone of commit 8378ad5 (the documents of this record on top of f4d00c5 and the grade's
pictures) with an empty HOME passed in 740 s (12.3 minutes), alone on the machine; at a76788b, beside the first whole
run and at the lowest priority, it had taken 22.2 minutes. It ran the function checks of release 1.2's three configurations (lock, design, bench and
mutants, and coverage at hzf_part and hzf_top), the grade's lock and design checks and the top's bench at 800 ps, the four-state reset check on the
released and the patched RTL, all four levels' flow through placement, equivalence of the placed partition, early
sign-off of all four levels on their placed DEFs, and the floorplan, scan, shift-simulation and SLVT checks.
