Release 3.2 sign-off
====================

One ``make -j 2 signoff SIGNOFF_RECORD=--record`` on a clean clone of commit e0d0188, with build/ a link to an empty
folder, from 16:24 UTC. It built the seven levels to GDS (release 1.1's top and the ECO into release 1.2's, the
grade's two levels, release 2.2's ECO on release 2.1's top, and the compact levels), ran the grade's bench and release
2.2's at 800 and 888.8 ps, the proofs, the counter wrap test with its faults, the lockstep test and the AXI reset test
with its fault, compared the compact partition's abstract with release 3.0's, checked both ECOs' frozen lists and the
grade's pin scripts, wrote the hand-off views of every slot and signed off the levels in order. Its layouts are byte
for byte those of the working build on which the earlier attempts of the record "AXI reset of the register slave" ran
(DEF sha256 of every level compared).

The make stopped at 18:56 at hzf_top_1250_eco, whose goals check failed:

::

    FAIL  goals        ... nets_rerouted: 237 (at most 230)
    SIGNOFF FAIL hzf_top_1250_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, record

The bound of 230 had been set from the patch's own nets (57 driven by its cells, 44 leaf nets and 12 clock, scan
enable and scan hop nets of its flops) with as many again for the repair. Sign-off also counts the nets that the
incremental route moves beside the change, as it does on release 1.2's ECO (645 there against that ECO's record of
546), and the ECO's own record counts 179. The bound stays, and commit 0617e16 lists the miss in signoff/pending with
its cause. The clone was brought to 0617e16 (documents, pictures and signoff/pending only), and the rest of the make's
recipe ran on the same build, one sign-off run at a time: hzf_part_compact and hzf_top_compact with ``--record``, then
hzf_top_1250_eco again, and beside them the project's scripts in the recipe's order (own-layouts of every pair,
vt_recovery, own, own-1250, own-1250-eco, own-1250-counter_clear_fault, own-compact and the partition's setup
correlation). The release bars (``signoff run --release``) were not run on this build.

::

    SIGNOFF PASS hzf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS hzf_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_1250: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF OPEN hzf_top_1250_eco: 30 passed; open: goals; not applicable: antenna, rebuilt, record    (again, at 0617e16)
    SIGNOFF PASS hzf_part_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_compact: 31 passed; not applicable: antenna, rebuilt, record
    AXI RESET PASS 6 cases in the functional mode, 0 failures, sources build/status_idle/src/rtl
    axi reset fault caught: FAIL at 82659 ps: write CTRL, response held: s_axi_bvalid 1, s_axi_rvalid 0 at the reset's assertion
    eco frozen: 7 new registers and 59 removed cells excepted
    eco frozen: 4 new registers and 20 removed cells excepted
    grade: the pin scripts match the released layouts
    formal equiv: PASS, successful proof by k-induction in 25 s
    formal status equiv: PASS, successful proof by k-induction in 29 s
    setup correlation: mean +3.6 ps, worst 9.7 ps apart, within the aim of 10 ps    (hzf_top_1250)
    setup correlation: mean +3.5 ps, worst 9.8 ps apart, within the aim of 10 ps    (hzf_top_1250_eco)
    PASS flat hold func FF: worst slack 4.8 ps between registers (limit 0 ps), status_queue_busy$_DFF_P_/QN -> status_queue_empty$_DFF_P_/D
    setup correlation: mean +1.8 ps, worst 9.1 ps apart, within the aim of 10 ps    (hzf_top_compact)
    FAIL port reference: shift hold FF link0: flow 13.6 ps, sign-off 19.1 ps    (hzf_top_compact)
    FAIL port reference: capture hold FF link0: flow 13.6 ps, sign-off 19.1 ps    (hzf_top_compact)

The partitions' recorded figures did not change. The tops' rows of runs/signoff.csv were renewed by the run. The
integration notes' scan_clk windows come from the run's stagger figures; release 2.2's had first been read on the
working build's 48-cell ECO (A to B 1137.5 ps at SS) and were replaced by the run's (1133.3 ps, window 44.7% to
53.9%). The compact top's port reference failure stopped own-compact, whose setup correlation and scan-enable tree
report then ran on their own; the port reference on release 1.2's top, which make signoff does not run, was read on
the working build for signoff/pending.

.. list-table:: Release 3.2 against release 3.1 (run "Release 3.1 sign-off"), sign-off and the project's scripts
   :header-rows: 1

   * - Figure
     - hzf_top_eco
     - hzf_top_1250
     - hzf_top_1250_eco
     - hzf_top_compact
   * - setup at func SS, 3.1 / 3.2
     - +44.6 / +12.6 ps
     - +22.1 / +17.7 ps
     - +20.6 / +16.2 ps
     - +24.6 / +31.2 ps
   * - hold, worst mode and corner, 3.1 / 3.2
     - +13.9 / +13.3 ps
     - +6.7 / +5.5 ps
     - +6.7 / +5.5 ps
     - +6.5 / +5.1 ps
   * - flat hold, func FF, 3.1 / 3.2
     - +11.2 / +11.2 ps
     - +6.8 / +6.7 ps
     - +6.8 / +4.8 ps
     - +6.8 / +6.6 ps
   * - power at the workload with the partitions, 3.1 / 3.2
     - 171.8 / 171.8 mW
     - 188.6 / 188.5 mW
     - 188.7 / 188.6 mW
     - 172.6 / 172.5 mW
   * - hold cells in the top, 3.1 / 3.2
     - 1,127 / 1,215
     - 565 / 508
     - 565 / 509
     - 552 / 470
   * - stagger SS, 3.1 / 3.2
     - 1082.2 / 1058.8 ps
     - 1085.7 / 1096.1 ps
     - 1085.6 / 1097.5 ps
     - 1077.3 / 1091.9 ps

CI (``.ci/run``) on a clean clone of c462965 with an empty HOME, started at 17:13 on 7 cores beside the sign-off runs,
passed in 2,077 s; it ran the AXI reset test and its fault among the function checks. CI on a clean clone of d67c246,
which adds the documents and records, passed in 1,058 s on all cores.

Not checked: the release bars, the capture setup of the grade's scan-enable paths and the clock insertion tables of
the integration notes, which were not read again for the new tops.
