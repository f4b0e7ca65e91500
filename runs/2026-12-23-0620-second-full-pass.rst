Second full pass at both levels
===============================

Runs of 2026-12-23 06:19 to 06:59 UTC on the layouts built from commit 18c5a95 with the bench of commit cf701b3:
``signoff run --record`` on the routed partition, then on the routed top, both in the func, shift and capture modes at
SS, TT and FF, and the project's own scripts on the same layouts. Both levels give SIGNOFF PASS, and every script of
the project passes.

hzf_part::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          30 of 30 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

hzf_top::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  crossings    9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       30 of 30 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          35 of 35 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        21 of 21 items passed
    PASS  power        8 of 8 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts::

    PASS stagger shift SS: separation 1005.8 ps (A to B 1005.8, B to A 1094.6) (limit 1000 ps)
    PASS stagger shift FF: separation 1082.2 ps (A to B 1082.2, B to A 1166.7) (limit 1000 ps)
    PASS flat setup func SS: worst slack 25.4 ps (limit 0 ps)
    PASS flat hold func SS: worst slack 34.5 ps (limit 0 ps)
    PASS flat setup func FF: worst slack 243.4 ps (limit 0 ps)
    PASS flat hold func FF: worst slack 9.9 ps (limit 0 ps)
    PASS ir hzf_part func VDD: 0.355% at 1.25 x peak (0.284% at 61.6 mW) (limit 0.6%)
    PASS ir hzf_part func VSS: 0.341% at 1.25 x peak (0.273% at 61.6 mW) (limit 0.6%)
    PASS ir hzf_top func VDD: 1.705% at 1.25 x peak (1.364% at 270.0 mW) (limit 2.4%)
    PASS ir hzf_top func VSS: 1.404% at 1.25 x peak (1.123% at 270.0 mW) (limit 2.4%)
    PASS ir hzf_part shift VDD: 0.103% at 1.25 x peak (0.082% at 17.6 mW) (limit 0.6%)
    PASS ir hzf_part shift VSS: 0.103% at 1.25 x peak (0.082% at 17.6 mW) (limit 0.6%)
    PASS ir hzf_top shift VDD: 0.486% at 1.25 x peak (0.389% at 75.5 mW) (limit 2.4%)
    PASS ir hzf_top shift VSS: 0.389% at 1.25 x peak (0.311% at 75.5 mW) (limit 2.4%)
    RESET CHECK PASS 0 unknown control outputs (limit 0)
    SCAN SHIFT PASS 38 chains 18120 flops 540 shifts
    check_floorplan hzf_part: PASS
    check_floorplan hzf_top: PASS
    check_scan hzf_part: PASS
    check_scan hzf_top: PASS
    PASS build/hzf_part/6_final.v: 18489 cells, SLVT 424 (2.3%), LVT 1058, RVT 17007 (SLVT at most 35%)
    PASS build/hzf_top/6_final.v: 15205 cells, SLVT 731 (4.8%), LVT 1001, RVT 13473 (SLVT at most 35%)

.. list-table::
   :header-rows: 1

   * - Figure
     - hzf_part
     - hzf_top
     - Limit
   * - sign-off setup slack
     - +78.7 ps
     - +69.6 ps
     - 0
   * - sign-off hold slack
     - +1.1 ps
     - +18.4 ps
     - 0
   * - sign-off static IR at workload power
     - 0.156%
     - 0.951%
     - 0.48% / 1.92%
   * - power at the workload
     - 39.7 mW
     - 172.3 mW (partitions included)
     -
   * - stagger, SS / FF
     -
     - 1005.8 / 1082.2 ps
     - 1000 ps
   * - flat setup, SS / FF
     -
     - +25.4 / +243.4 ps
     - 0

What was left alone: the partition's hold margin is 1.1 ps and the stagger's 5.8 ps at SS, both passing. The
sign-off DRC ran on a sample of windows at each level (36 of 117 and 124 of 620). The macro views are typical only,
so paths through the register files are estimates. Mutant survivors, all within the bar: at the partition a link-side
reset synchronizer's test_mode inverted, bit 2 of the sweep pointer inverted (which only changes the order in which the
sweep visits the words, left free by the specification) and a window read enable's corner term stuck at 1; at the top
the epoch's reset value inverted (the store is not used before a sweep has written every word), a write clock gate's
enable stuck at 1, bit 22 of a kept counter and bit 2 of partition 3's window column step stuck at 0.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at commit 8d6459e in 9.1 minutes (06:45 UTC), with the top
now placed in CI and its floorplan, chain and scan shift checks run there. At 07:05 UTC both levels were rebuilt from
the clock tree stage after a change that only tidied that stage's script (commit 626f1d3), and the clock-tree and final
DEFs of both levels came out byte-identical to those of this pass.
