Release 3.1 sign-off
====================

One ``make -j 2 signoff SIGNOFF_RECORD=--release`` on a clean clone of commit ad43a12, with build/ a link to an empty
folder, from 07:35 to 09:29 UTC (6,850 s, exit code 0). It built the seven levels to GDS (release 1.1's levels and
the ECO into release 1.2's top, the grade's two levels, release 2.2's metal-only change and release 3.1's compact
partition and top), ran the grade's bench and release 2.2's at 800 and 888.8 ps, the proofs, the counter wrap test
with its faults and the lockstep test, compared the compact partition's abstract with release 3.0's, wrote the hand-off
views of every slot, signed off each level with ``signoff run --release`` and ran every script of the project on the
layouts of both grades, the changed top and the compact derivative. Every sign-off run of the make was a release run:
it judged the release bars and compared the figures with runs/signoff.csv, whose compact rows were written by the
whole sign-off runs of both compact levels on the working build at the same layouts (record "Compact partition of
release 3.1"; the working build's compact DEFs, netlists, GDS and LEF are byte for byte the run's).

::

    SIGNOFF PASS hzf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hzf_top_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS hzf_part_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hzf_top_1250: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS hzf_top_1250_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS hzf_part_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hzf_top_compact: 32 passed; not applicable: antenna, rebuilt
    PASS abstract pins: hzf_part 113.616 x 73.98 um and its 143 pins' 175 shapes as released
    PASS utilization: 65.0% = (2958 um2 of cells + 2247 um2 of macros) / 8005 um2 of core, routed (at least 65%)
    SCAN SHIFT PASS 38 chains 18153 flops 540 shifts    (compact)
    PASS hzf_top_compact: 1735 swaps, every instance kept its function and footprint, SLVT 2.5% after recovery (at most 35%)
    PASS port reference: every input group's hold at FF within 5 ps of sign-off's    (hzf_top_compact)
    setup correlation: mean +4.3 ps, worst 12.6 ps apart, beyond the aim of 10 ps    (hzf_top_compact)
    setup correlation: mean +4.6 ps, worst 13.3 ps apart, beyond the aim of 10 ps    (hzf_part_compact)
    COUNTER CLEAR FAULT CAUGHT

A first run of the same command at commit 296a989 (05:37 to 07:28 UTC, 6,651 s) signed off all seven levels (SIGNOFF
PASS at each, the same counts) and then stopped at the project's leakage recovery check of the compact top, which read
the recovery's swaps against the final netlist and so counted the hold trim's 4 removals and 171 steps down as changed
footprints (``FAIL hzf_top_compact: hold6020 (HB1xp67_ASAP7_75t_R) is only in build/hzf_top_compact/6_recover_before.v``,
175 instances in all). Commit ad43a12 reads the compact top's swaps on the recovery stage's own netlist
(6_recover.v), where the check passes with 1,735 swaps, and the run above was made again from an empty folder. The
scripts that the first run had not reached were also run on its build, and passed.

Releases 1.2, 2.1 and 2.2 came out the same as at release 3.0's commit: the DEF, netlist and GDS of hzf_part,
hzf_top, hzf_top_eco, hzf_part_1250, hzf_top_1250 and hzf_top_1250_eco are byte for byte those of a build of a3178c9
in a worktree of its own, and hzf_top_1250_eco's DEF has release 2.2's sha256 (e129f2d7...).

Sign-off's frozen check on hzf_top_compact against release 2.2's routed top, with the ports alone kept::

    frozen ports 0 changes

Targets against release 3.0
---------------------------

Sign-off's figures, each mode and corner in a session of its own; flat figures from the project's flat timing script;
the other rows from the project's scripts and the bench in the same run. Release 3.0's figures are those of the run
"Release 3.0 sign-off".

.. list-table::
   :header-rows: 1

   * - Target
     - Aim
     - Release 3.0
     - Release 3.1
   * - SIGNOFF PASS
     - all seven levels, one run, then --release with nothing open
     - met
     - met: SIGNOFF PASS at all seven at the release bars, nothing open
   * - hold cells, compact partition (hold_buffers)
     - at most 1,500
     - 3,174
     - 856 (743 at the tree, 102 at the global route, 11 routed)
   * - power at the workload (TT), compact top with partitions
     - at most 171.8 mW
     - 173.9 mW
     - 172.6 mW (partition 39.885 mW, top's own cells 13.04 mW), open
   * - input hold beyond the 5 ps margin, worst group at its binding mode and corner
     - at most 15 ps
     - 23.0 ps (link0), seven groups over
     - 13.9 ps (link0 in shift), none over
   * - flow against sign-off, 20 worst setup endpoints at func SS
     - within 10 ps
     - partition up to 11 ps, top 5.4 ps
     - partition 13.3 ps (mean +4.6), top 12.6 ps (mean +4.3), open
   * - setup at func SS, partition / top / flat
     - at least +15 ps
     - +27.4 / +38.6 / +30.2 ps
     - +28.1 / +24.6 / +27.4 ps
   * - hold in every mode and corner, partition / top / flat
     - at least +5 ps
     - +11.6 / +6.9 / +6.7 ps
     - +9.3 / +6.5 / +6.8 ps (all at FF; shift and capture beside func)
   * - die, partition / top
     - as in 3.0, locked at most 8,500 / 49,500 um2
     - 8,405 / 48,921 um2
     - 8,405 / 48,921 um2; abstract as released (143 pins, 175 shapes)
   * - routed utilization, partition
     - at least 65%
     - 67.7%
     - 65.0% (2,958 um2 of cells and 2,247 um2 of macros in 8,005 um2)
   * - IR at 1.25 times peak, func / shift, worse rail, partition / top
     - at most 0.6% / 2.4%
     - 0.309 / 0.171%, 1.254 / 0.487%
     - 0.316 / 0.124%, 1.241 / 0.475%
   * - sign-off IR at the workload, partition / top (VDD / VSS)
     - at most 0.48% / 1.92%
     - 0.161 / 0.217%, 0.540 / 1.072%
     - 0.155 / 0.184%, 0.535 / 1.063%
   * - SLVT share, partition / top
     - at most 35%
     - 2.9% / 2.6%
     - 1.4% / 2.5%
   * - chains; stagger at SS / FF
     - 8 per partition and 6 at top within 10%; at least 1.0 ns
     - met; 1079.1 / 1129.4 ps
     - 8 x 507 to 508, 6 of 308 to 329, 38 chains flushed; 1077.3 / 1140.2 ps
   * - latency, chunk and update rates
     - at most 11 cycles, 100%, 100%
     - 9, 100%, 100%
     - 9, 100%, 100%
   * - cells (placed), partition / top
     - at most 44,000 / 26,000
     - 21,267 / 10,828
     - 18,861 / 10,786 (111 spare cells, 552 hold cells)
   * - DRC, router markers, LVS
     - as a stock block
     - 0, 0, pass
     - 0 (36 of 96 and 101 of 504 windows), 0, pass
   * - mutants all / control, coverage
     - sign-off's bars
     - 100 / 95%, 90 / 95%
     - 100 / 95% (partition), 90 / 95% (top); lines and branches 100% at both

Power by group of the partition (scripts/power_groups on sign-off's run), mW: clock tree 2.610 (release 1.2 2.543,
release 3.0 2.624), registers 5.706 (5.718, 5.700), macros 29.222, hold cells 0.240 (0.279, 0.502), setup and slew
repair 0.713 (0.722, 0.753), port buffers 0.079 (0.063, 0.082), other logic 1.315 (1.226, 1.330). The partition routes
156,383 um of wire against release 1.2's 141,256 um and release 3.0's 163,800 um.

The top's hold of +6.5 ps is its worst end at FF in every mode. The partition's +9.3 ps is at FF in func and capture.

Not met, in signoff/pending: the compact top's power (172.6 mW against 171.8 mW), and the flow against sign-off on both
compact levels (13.3 ps and 12.6 ps against 10 ps), each with its cause. The IR and power figures rest on the
typical-only macro views and are estimates. Sign-off's DRC samples windows of the dies.

CI (``.ci/run`` on a clean clone of ad43a12 with an empty HOME, beside the run) passed in 975 s; on 9cd96f9 it had
passed in 942 s beside the first run. ``signoff lock`` gave LOCK PASS, and tb/, eco/bench.patch and
eco/bench_status.patch equal the locked copies.

Commit abd2c11 then renamed the macro clock setting (macro_clock_advance), defined the routed extraction procedure once
for the ECO and hold trim stages and wrapped the hold trim stage's lines. ``make -j 2`` of all eight levels' layouts on
a clean clone of abd2c11 with an empty build folder (220 s) gave the DEF, netlist, GDS and SPEF of every level and the
partitions' LEF and Liberty views byte for byte those of the run above. CI on a clean clone of b8df22d
with an empty HOME passed in 804 s.
