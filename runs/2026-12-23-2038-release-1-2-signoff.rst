Release 1.2 sign-off
====================

One ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 10c3a5d, with an empty build folder under
/var/cache, from 20:38 to 21:10 UTC (1,924 s): synthesis, layout and GDS of both levels of release 1.1, the patched
top's synthesis, the ECO stage and its fill and GDS, the check of the committed frozen exceptions against the ECO's
record, the hand-off views, the whole sign-off of hzf_part and of the ECO'd top (hzf_top_eco) with the figures
recorded, and every script of the project on the same routed layouts. The make ended with exit code 0. The layouts are
byte for byte those of the scratch build in the run "Release 1.2 ECO of the top" (DEFs compared at all three levels).
Later commits change only documents, run records, the recorded figures and the pictures.

::

    eco: the frozen exceptions match the ECO's record

hzf_part::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  lvs          7 of 7 items passed, 82 s
    PASS  macros       7 of 7 items passed, 134 s
    PASS  crossings    8 of 8 items passed, 193 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  rtl          6 of 6 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 331 s
    PASS  electrical   19 of 19 items passed, 331 s
    PASS  slack        54 of 54 items passed, 332 s
    PASS  corners      14 of 14 items passed, 332 s
    PASS  power        4 of 4 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 514 s
    PASS  bench        16 of 16 items passed, 516 s
    PASS  drc          3 of 3 items passed, 528 s
    PASS  ir           2 of 2 items passed, 530 s
    PASS  constrained  26 of 26 items passed, 536 s
    PASS  clocks       18 of 18 items passed, 536 s
    PASS  exceptions   3 of 3 items passed, 536 s
    PASS  sdc          30 of 30 items passed, 536 s
    PASS  gatesim      24 of 24 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 565 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 5 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

hzf_top_eco::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  frozen       7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 47 s
    PASS  slack        54 of 54 items passed, 48 s
    PASS  crossings    9 of 9 items passed, 49 s
    PASS  corners      14 of 14 items passed, 55 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  clocks       30 of 30 items passed, 144 s
    PASS  constrained  26 of 26 items passed, 145 s
    PASS  exceptions   3 of 3 items passed, 151 s
    PASS  sdc          35 of 35 items passed, 157 s
    PASS  routing      6 of 6 items passed, 174 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  bench        21 of 21 items passed, 347 s
    PASS  power        8 of 8 items passed, 376 s
    PASS  rtl          6 of 6 items passed, 430 s
    PASS  gatesim      24 of 24 items passed, 489 s
    PASS  ir           2 of 2 items passed, 518 s
    PASS  equiv        6 of 6 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  drc          3 of 3 items passed, 951 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 4 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Figures of the ECO'd top: setup +44.6 ps (func SS), hold +13.9 ps (FF), power 171.825 mW at the workload (TT),
IR 0.921% at the workload power; frozen: 331 cells added, 62 removed, 0 resized, 0 moved, 631 nets routed again.

The project's scripts on the same layouts::

    check_floorplan hzf_part: PASS
    check_floorplan hzf_top: PASS
    check_scan hzf_part: PASS
    check_scan hzf_top: PASS   (6 chains, lengths 302 to 331, 1887 flops, 9 lockup latches)
    SCAN SHIFT PASS 38 chains 18127 flops 540 shifts
    PASS build/hzf_top_eco/6_final.v: 10716 cells, SLVT 957 (8.9%), LVT 904, RVT 8855 (SLVT at most 35%)
    RESET CHECK PASS 0 unknown control outputs (limit 0)
    PASS stagger shift SS: separation 1082.2 ps (A to B 1139.4, B to A 1082.2) (limit 1000 ps)
    PASS stagger shift FF: separation 1138.9 ps (A to B 1175.3, B to A 1138.9) (limit 1000 ps)
    PASS flat setup func SS: worst slack 38.1 ps between registers (limit 0 ps)
    PASS flat hold func FF: worst slack 11.2 ps between registers (limit 0 ps)
    PASS flat hold shift FF: worst slack 13.0 ps between registers (limit 0 ps)
    PASS ir hzf_top func VDD: 1.020% at 1.25 x peak (0.816% at 181.0 mW) (limit 2.4%)
    PASS ir hzf_top shift VDD: 0.464% at 1.25 x peak (0.371% at 75.3 mW) (limit 2.4%)

The reset check ran on the patched RTL. The flat timing script printed, beside each figure between registers, the
worst path with the top's ports, which sign-off judges (at shift FF +4.0 ps on the flow's extraction, where 1.1's
script gave +3.0 ps on a port path).

Release runs
------------

``signoff run --release`` on the same build, at commit eeb656d (10c3a5d with the recorded figures):

::

    SIGNOFF PASS hzf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels      (586 s)
    PASS  faults       6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hzf_top_eco: 32 passed; not applicable: antenna, rebuilt                    (1,076 s)
    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed

The ECO configuration's goals include the ECO's own bounds (cells_moved and cells_resized 0, cells_added at most 560,
cells_removed at most 387, nets_rerouted at most 900) and the locked ones. Its four faults are the project's script
faults of 1.1, run on the ECO'd top's netlist, chains and parasitics, and each was caught. The mutants check of the
patched RTL passed its bars, and its survivors are those listed in the release notes for 1.1.

The project's own bench build of the patched sources (``make bench-eco``, 4 threads) then passed all 14 runs, and its
request probe checked the test requests of 5,180 chunks in test=config.

CI
--

``.ci/run`` on a clean clone of commit c4398b6 (the documents of this record on top of eeb656d) with an empty HOME
passed in 792 s (13.2 minutes). It ran the function checks of both levels and of the ECO configuration (lock, design,
bench and mutants), the four-state reset check on the released and on the patched RTL, both levels' flow through
placement, equivalence of the placed partition, early sign-off of both levels and the floorplan and scan checks. The
ECO's layout stage is not part of CI, since it needs release 1.1's routed top.


After the tidy at b63a993 (the cone script writes its Tcl directly, and the ECO stage drops an unused variable), the
ECO stage was rebuilt on the scratch build: the patch file, the DEF and the netlist came out identical, and the committed
frozen exceptions still match the ECO's record.
