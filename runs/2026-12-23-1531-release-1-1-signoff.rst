Release 1.1 sign-off
====================

One ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit d70f6f7, with an empty build folder under
/var/cache, from 15:31 to 16:05 UTC (2,032 s): synthesis, layout and GDS of both levels, the hand-off views, the whole
sign-off of each level with the figures recorded, and every script of the project on the same routed layouts. The make
ended with exit code 0. The top's layout is that of the last scratch build in the run "Top clock distribution and hold
repair" (1,124 hold cells in both), and the partition's is that of release 1.0. Later commits change only documents,
run records, the recorded figures and the pictures. The release runs that followed are at the end.

hzf_part::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 13 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  lvs          7 of 7 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  crossings    8 of 8 items passed, 92 s
    PASS  macros       7 of 7 items passed, 135 s
    PASS  routing      6 of 6 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        54 of 54 items passed, 257 s
    PASS  corners      14 of 14 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 398 s
    PASS  constrained  26 of 26 items passed, 488 s
    PASS  clocks       18 of 18 items passed, 488 s
    PASS  exceptions   3 of 3 items passed, 488 s
    PASS  sdc          30 of 30 items passed, 488 s
    PASS  bench        16 of 16 items passed, 494 s
    PASS  drc          3 of 3 items passed, 508 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 560 s
    PASS  power        4 of 4 items passed, 576 s
    PASS  ir           2 of 2 items passed, 612 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 5 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

hzf_top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  slack        54 of 54 items passed, 83 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  corners      14 of 14 items passed, 85 s
    PASS  crossings    9 of 9 items passed, 217 s
    PASS  clocks       30 of 30 items passed, 280 s
    PASS  exceptions   3 of 3 items passed, 280 s
    PASS  constrained  26 of 26 items passed, 280 s
    PASS  sdc          35 of 35 items passed, 281 s
    PASS  routing      6 of 6 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  bench        21 of 21 items passed, 320 s
    PASS  macros       11 of 11 items passed, 327 s
    PASS  power        8 of 8 items passed, 432 s
    PASS  rtl          6 of 6 items passed, 438 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  gatesim      24 of 24 items passed, 517 s
    PASS  ir           2 of 2 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 4 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's own scripts::

    PASS ir hzf_part func VDD: 0.245% at 1.25 x peak (0.196% at 41.6 mW) (limit 0.6%)
    PASS ir hzf_part func VSS: 0.305% at 1.25 x peak (0.244% at 41.6 mW) (limit 0.6%)
    PASS ir hzf_top func VDD: 1.018% at 1.25 x peak (0.814% at 181.0 mW) (limit 2.4%)
    PASS ir hzf_top func VSS: 1.068% at 1.25 x peak (0.854% at 181.0 mW) (limit 2.4%)
    PASS ir hzf_part shift VDD: 0.094% at 1.25 x peak (0.075% at 17.7 mW) (limit 0.6%)
    PASS ir hzf_part shift VSS: 0.116% at 1.25 x peak (0.093% at 17.7 mW) (limit 0.6%)
    PASS ir hzf_top shift VDD: 0.457% at 1.25 x peak (0.366% at 75.2 mW) (limit 2.4%)
    PASS ir hzf_top shift VSS: 0.421% at 1.25 x peak (0.337% at 75.2 mW) (limit 2.4%)
    PASS utilization: 54.3% = (2978 um2 of cells + 2247 um2 of macros) / 9630 um2 of core, routed (54% +- 1%)
    check_floorplan hzf_part: PASS
    check_floorplan hzf_top: PASS
    check_scan hzf_part: PASS
    check_scan hzf_top: PASS
    SCAN SHIFT PASS 38 chains 18120 flops 540 shifts
    PASS build/hzf_part/6_final.v: 19030 cells, SLVT 280 (1.5%), LVT 895, RVT 17855 (SLVT at most 35%)
    PASS build/hzf_top/6_final.v: 10447 cells, SLVT 941 (9.0%), LVT 837, RVT 8669 (SLVT at most 35%)
    RESET CHECK PASS 0 unknown control outputs (limit 0)
    PASS stagger shift SS: separation 1082.0 ps (A to B 1141.2, B to A 1082.0) (limit 1000 ps)
    PASS insertion difference shift SS: group B minus group A +30.4 ps (limit +-250 ps)
    PASS stagger shift FF: separation 1139.4 ps (A to B 1176.2, B to A 1139.4) (limit 1000 ps)
    PASS insertion difference shift FF: group B minus group A +17.9 ps (limit +-250 ps)
    PASS flat setup func SS: worst slack 17.9 ps between registers (limit 0 ps), u_axi.counter_clear$_DFF_P_/QN -> u_counter
    PASS flat hold func SS: worst slack 27.1 ps between registers (limit 0 ps), u_counters.dropped_count[113]$_DFF_P_/QN -> 
    PASS flat setup func FF: worst slack 255.6 ps between registers (limit 0 ps), scan_lockup_37_152/Q -> u_link_port3.part_
    PASS flat hold func FF: worst slack 11.2 ps between registers (limit 0 ps), u_part2/u_update.write_data[126]$_DFF_P_/QN 
    PASS flat setup shift SS: worst slack 413.7 ps between registers (limit 0 ps), u_output.gather_mask[2]$_DFF_P_/QN -> u_i
    PASS flat hold shift SS: worst slack 37.8 ps between registers (limit 0 ps), u_part1/u_verdict.hidden$_SDFF_PP0_/QN -> u
    PASS flat setup shift FF: worst slack 751.4 ps between registers (limit 0 ps), u_output.credit[7]$_DFF_P_/QN -> u_intake
    PASS flat hold shift FF: worst slack 3.0 ps between registers (limit 0 ps), u_part3/u_verdict.hidden$_SDFF_PP0_/QN -> u_
    PASS ir hzf_part func VDD: 0.245% at 1.25 x peak (0.196% at 41.6 mW) (limit 0.6%)
    PASS ir hzf_part func VSS: 0.305% at 1.25 x peak (0.244% at 41.6 mW) (limit 0.6%)
    PASS ir hzf_top func VDD: 1.018% at 1.25 x peak (0.814% at 181.0 mW) (limit 2.4%)
    PASS ir hzf_top func VSS: 1.068% at 1.25 x peak (0.854% at 181.0 mW) (limit 2.4%)
    PASS ir hzf_part shift VDD: 0.094% at 1.25 x peak (0.075% at 17.7 mW) (limit 0.6%)
    PASS ir hzf_part shift VSS: 0.116% at 1.25 x peak (0.093% at 17.7 mW) (limit 0.6%)
    PASS ir hzf_top shift VDD: 0.457% at 1.25 x peak (0.366% at 75.2 mW) (limit 2.4%)
    PASS ir hzf_top shift VSS: 0.421% at 1.25 x peak (0.337% at 75.2 mW) (limit 2.4%)

Clock trees (``scripts/clock_trees``), mean insertion and skew in ps, 1.0 layout against this one::

    tree              mode     1.0 SS          1.0 FF          1.1 SS          1.1 FF
    core_clk          func     398.2 / 69.9    233.5 / 44.8    397.9 / 67.7    233.5 / 44.2
    axi_clk           func      402.2 / 2.5     229.9 / 1.7     402.5 / 2.4     230.2 / 1.5
    link0_clk         func     206.8 / 13.4    117.5 / 10.5    205.6 / 13.9    116.9 / 10.6
    link1_clk         func     210.1 / 16.3    121.5 / 12.2    208.2 / 16.2    120.5 / 12.0
    link2_clk         func     212.2 / 11.4    121.2 / 10.5    210.0 / 10.5     120.2 / 9.7
    link3_clk         func     209.5 / 14.4    121.2 / 10.7    210.6 / 15.4    122.6 / 12.7
    scan_clk group A  shift    597.4 / 40.6    340.4 / 29.4    508.5 / 42.6    296.5 / 33.9
    scan_clk group B  shift    643.3 / 83.6    344.4 / 43.6    538.9 / 86.7    314.4 / 64.0

Hold cells of the top by interface (``scripts/hold_buffers``), 1.0 against 1.1::

    | interface | 1.0 buffers | 1.0 chains | 1.1 buffers | 1.1 chains |
    |---|---|---|---|---|
    | chunk intake | 890 | 124 | 236 | 120 |
    | routed chunks (credit) | 10 | 1 | 5 | 2 |
    | register slave | 185 | 45 | 83 | 44 |
    | link 0 | 164 | 49 | 48 | 48 |
    | link 1 | 145 | 49 | 48 | 48 |
    | link 2 | 159 | 49 | 94 | 49 |
    | link 3 | 155 | 49 | 94 | 49 |
    | scan in | 15 | 2 | 6 | 2 |
    | scan enable | 7 | 1 | 2 | 1 |
    | test mode | 31 | 16 | 14 | 10 |
    | resets | 0 | 0 | 0 | 0 |
    | scan hops | 226 | 226 | 234 | 232 |
    | into partitions | 0 | 0 | 0 | 0 |
    | into macros | 10 | 10 | 0 | 0 |
    | between registers | 515 | 155 | 260 | 139 |
    | hold buffers | 2512 | 776 | 1124 | 744 |

Cells of the top by class (``scripts/cell_classes``), 1.0 against 1.1::

    | class | 1.0 cells | 1.0 um2 | 1.1 cells | 1.1 um2 |
    |---|---|---|---|---|
    | fill and decap | 44153 | 10306.0 | 44610 | 10424.6 |
    | taps and end caps | 4781 | 139.4 | 4781 | 139.4 |
    | macros | 6 | 40837.6 | 6 | 40837.6 |
    | clock tree | 297 | 37.8 | 274 | 40.1 |
    | port buffers | 538 | 41.0 | 538 | 40.7 |
    | hold buffers | 2512 | 208.4 | 1124 | 92.0 |
    | setup and slew repair | 2940 | 242.1 | 2903 | 238.0 |
    | lockup latches | 9 | 2.2 | 9 | 2.2 |
    | scan flops | 1880 | 685.3 | 1880 | 685.3 |
    | flops and latches | 2 | 0.6 | 2 | 0.6 |
    | logic | 3717 | 278.2 | 3717 | 278.1 |
    | placed cells | 11895 | 1495.5 | 10447 | 1376.9 |
    | placed cells with taps | 16676 | 1635.0 | 15228 | 1516.3 |

Figures
-------

.. list-table::
   :header-rows: 1

   * - hzf_top
     - 1.0
     - 1.1
   * - sign-off setup, func SS / FF
     - +15.3 / +221.9 ps
     - +44.6 / +240.5 ps
   * - sign-off setup, shift and capture SS / FF
     - +370.8 / +756.1 ps
     - +410.9 / +749.2 ps
   * - sign-off hold, every mode, SS / FF
     - +37.8 / +14.6 ps
     - +38.5 / +13.9 ps
   * - flow's own setup at the end of the ECO stage
     - -
     - +26.9 ps
   * - stagger SS / FF
     - 1058.0 / 1157.6 ps
     - 1082.0 / 1139.4 ps
   * - hold cells, placed cells
     - 2,512, 11,895
     - 1,124, 10,447
   * - power at the workload (TT), total / the top's own cells / clock trees
     - 172.2 / 6.8 / 1.71 mW
     - 171.8 / 6.4 / 1.72 mW
   * - power in shift (estimate)
     - 75.4 mW
     - 75.2 mW
   * - SLVT share
     - 7.4%
     - 9.0%

The top's worst setup path at func SS is now link3_valid into u_link_port3.part_data[32] (+44.6 ps), ahead of the
path from route_out_credit, which in 1.0 ran through ten hold buffers. The clock trees' power is that of sign-off's
clock group. The partition's figures are those of release 1.0.

What was not met: the flow's own setup figure lies 17.7 ps below sign-off's (aim 10 ps), and flat hold in shift at FF
fell from +10.3 to +3.0 ps, inside partition 3 between a core-domain flop and a link-domain flop, whose clock pins the
test modes feed over different branches. The record "Top clock distribution and hold repair" gives the causes.

Release runs
------------

``signoff run --release`` at commit dd81476 (documents and the recorded figures only, same build), one level after the
other, from 17:02 to 17:27 UTC::

    hzf_part: PASS  faults       6 of 6 items passed, 24 s
    hzf_part: PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hzf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    hzf_top: PASS  faults       4 of 4 items passed, 46 s
    hzf_top: PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hzf_top: 31 passed; not applicable: frozen, antenna, rebuilt

CI (``.ci/run`` on a clean clone of c5f1eb8 with an empty HOME) passed in 553 s, while the top's release run was
going on.

After the release runs, commit 9a79e6a tidied the scan trunk's corridor procedure and the hold cell count. Both levels
were rebuilt from the clock tree stage at 17:42 UTC on a copy of this run's build: the clock tree and ECO stages ran
again, and the routed DEFs and netlists of both levels came out identical to this run's, date lines aside. The hold
cell count gives the same table on the 1.0 and 1.1 layouts.
