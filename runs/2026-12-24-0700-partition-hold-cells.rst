Hold cells of the grade's partition
===================================

Release 2.0's grade partition (hzf_part_1250) was routed with 1,515 hold cells, against 1,109 in release 1.2's
partition, both counted by ``scripts/hold_buffers`` on the routed DEF. The aim was at most 1,250, with sign-off setup at
func SS of +15 ps or more, hold of +5 ps or more in every mode and corner, at most 3,049 um2 of cells (floorplan check
at 54% within one point) and the SLVT share within the locked limits. Every layout below ran the partition's stages
from the clock tree on, with the pinned 8 threads, in the working tree's build folder. Sign-off ran as ``signoff run
signoff/hzf_part_1250.toml --only slack,electrical,clocks -j 4`` with its own output folder.

Cause
-----

The hold cells were counted in the DEF of each stage. Release 1.2's partition skipped the routed repair, because its
routed layout met both of that stage's aims (setup +56.8 ps, hold +10.7 ps). The grade's routed repair runs in every
build, since the scan input path from scan_in[3] into u_update.message[38] sets both the worst setup and the worst
hold of the flow and its hold cannot be raised to the 10 ps margin without its setup.

.. list-table:: Hold cells added by each stage
   :header-rows: 1

   * - Stage
     - Release 1.2 (hzf_part)
     - Release 2.0 (hzf_part_1250)
   * - clock tree
     - 983
     - 1,065
   * - global route repair
     - +126
     - +202
   * - routed repair
     - 0
     - +248
   * - total
     - 1,109
     - 1,515

The threshold swaps are not what adds the cells. In a scratch session on the clock tree stage's database, after the
setup repair and before the hold repair, 793 LVT and SLVT cells remained off the clock nets and registers, and 757 of
them lay on paths with 30 ps or more of hold slack at FF (8 under 10 ps). 1,290 ends were under the 10 ps hold margin,
18,775 ps short in all. Swapping all 793 cells back to RVT changed that shortfall by 0.5% (18,775 to 18,681 ps) and took
setup to -149 ps. The swap count that the setup repair prints counts swaps in both directions: after its 2,372 swaps at
the clock tree stage of release 2.0 the netlist held 1,060 LVT and SLVT cells, clock tree buffers included, against
953 after placement.

The cells come from the hold repair itself. Left to its default, it also pads ends that already meet its margin. On
release 2.0's routed wires only 7 ends were under the 10 ps margin, 34 ps short in all, and one of them is the scan
input path above, which setup does not allow to be repaired. The routed repair still added 233 hold cells in its first
round and 15 in its second. The setup repair of the same round swapped 12 cells and left the shortfall unchanged.

Fix
---

The grade partition's route settings set ``hold_pad_met_ends`` to 0. The shared hold repair procedure then repairs only
the ends under the margin, at the clock tree stage, on global routes and on the routed wires. The margin itself (10 ps)
is unchanged, as are the setup repair and its margins. Levels that do not set the variable run the same command as
before.

Two other fixes were judged in scratch sessions and not laid out. Restricting the setup repair to the cells of failing
paths raised the clock tree stage's hold cells from 1,065 to 1,570, because the repair's sizing of all cells also slows
cells off the critical paths, and on global routes it left setup at -2.4 ps with 40 more hold cells. Keeping the padding
at the clock tree stage and dropping it later gave 1,148 hold cells on global routes against 1,069 with the padding
dropped everywhere, with nearly as many ends under 15 ps of hold (309 against 326). Each trial in these sessions was
taken back before the next, and a trial after a taken-back one did not repeat a fresh stage exactly (1,237 against 1,267
hold cells for the same repair), so their figures guide and do not replace a layout.

Attempts
--------

Hold cells by ``scripts/hold_buffers`` (the clock tree and routing stages counted in their own DEFs) and threshold mix by
``scripts/cell_mix`` on a netlist written from each stage's database, after each round.

.. list-table:: Hold cells and SLVT / LVT / RVT cells after each round
   :header-rows: 1

   * - Round
     - Release 1.2 (hzf_part)
     - Release 2.0
     - Attempt 1, hold_pad_met_ends 0
   * - clock tree
     - 983; 73 / 546 / 18,261
     - 1,065; 321 / 739 / 17,845
     - 954; 321 / 739 / 17,734
   * - routing (global route repair)
     - 1,109; 280 / 895 / 17,855
     - 1,267; 155 / 519 / 18,429
     - 1,094; 150 / 503 / 18,274
   * - routed repair
     - 1,109; 280 / 895 / 17,855
     - 1,515; 156 / 526 / 18,669
     - 1,099; 151 / 514 / 18,267
   * - leakage recovery
     - (no such stage)
     - 1,515; 72 / 424 / 18,855
     - 1,099; 70 / 394 / 18,468
   * - final
     - 1,109; 280 / 895 / 17,855
     - 1,515; 72 / 424 / 18,855
     - 1,099; 70 / 394 / 18,468

.. list-table:: The flow's worst setup / hold in ps
   :header-rows: 1

   * - Round
     - Release 2.0
     - Attempt 1
   * - clock tree
     - +0.1 / +5.6
     - +0.1 / +5.6
   * - global route, after its repair
     - +0.6 / +7.0
     - +1.0 / +7.7
   * - routed, before the repair
     - +8.9 / +1.9
     - +5.8 / +0.2
   * - routed repair, round 2
     - +18.2 / +1.9
     - +19.6 / +0.2
   * - leakage recovery
     - +18.2 / +1.9, 186 cells to RVT
     - +19.6 / +0.2, 201 cells to RVT
   * - final
     - +18.1 / +1.9
     - +19.2 / +0.2

The flow's worst hold is in both layouts the scan input path into u_update.message[38] in shift at FF, which the flow
reads against a port reference of its own. Attempt 1's next end is at +10.1 ps.

Attempt 1 is kept. Its routed DEF has the SHA-256
1c092cbf8e2d219691f954064281f39a0f4899177a7b1f8e28ed83ab62da5525.

::

    | interface | release-2.0 buffers | release-2.0 chains | attempt-1 buffers | attempt-1 chains | release-1.2 buffers | release-1.2 chains |
    | hold buffers | 1515 | 805 | 1099 | 562 | 1109 | 618 |
    PASS build/hzf_part_1250/6_final.v: 18932 cells, SLVT 70 (0.4%), LVT 394, RVT 18468 (SLVT at most 35%)
    PASS utilization: 54.2% = (2976 um2 of cells + 2247 um2 of macros) / 9630 um2 of core, routed (54% +- 1%)
    check_floorplan hzf_part_1250: PASS
      8 chains, lengths 507 to 508, 4060 flops, 6 lockup latches
    check_scan hzf_part_1250: PASS
    PASS hzf_part_1250: 201 swaps, every instance kept its function and footprint, SLVT 0.4% after recovery (at most 35%)

By interface, the hold cells between registers fell from 896 to 632, on scan hops from 266 to 196 and on the link data
inputs from 175 to 134, each within a few cells of release 1.2's.

Sign-off
--------

Slack, electrical and clocks passed (54 of 54, 19 of 19 and 18 of 18 items)::

    figures: period_ns=0.8 setup_slack_ns=0.016574 hold_slack_ns=0.009047

.. list-table:: Sign-off setup / hold in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Release 2.0
     - Attempt 1
   * - func
     - SS
     - +17.9 / +32.8
     - +16.6 / +31.1
   * - func
     - TT
     - +95.8 / +20.4
     - +98.9 / +18.5
   * - func
     - FF
     - +139.5 / +11.4
     - +142.1 / +10.0
   * - shift and capture
     - SS
     - +70.5 / +32.8
     - +70.1 / +23.4
   * - shift and capture
     - TT
     - +167.6 / +20.4
     - +167.3 / +14.9
   * - shift
     - FF
     - +220.2 / +13.6
     - +220.0 / +9.0
   * - capture
     - FF
     - +220.2 / +11.4
     - +220.0 / +9.0

The worst setup path runs from u_region_test.read_slot[12] into u_region_test.entry[13] (+16.6 ps), with no hold cell
on it. The worst hold path is scan_in[1] into u_region_store.entry[67][1] in shift at FF (+9.0 ps). The clock latency
figure moved from 177.5 to 178.5 ps.

The project's flat timing script, run on release 2.0's grade top with this partition inside, passed in every mode and
corner. Its hold between registers inside the partitions went from +13.9 to +12.3 ps (shift FF) and from +33.3 to
+31.5 ps (shift SS), and the top's own paths kept their figures (func FF +6.9 ps). Its worst port path, route_out_credit
into u_output.credit_pulse in shift at FF, which sign-off judges with its own reference, read -10.8 ps against -9.8 ps
with release 2.0's partition. The stagger script passed with the figures of release 2.0 (1052.0 and 1123.6 ps).

Release 1.2's levels
--------------------

The change touches the shared session script and the stage rules, so ``make layout-hzf_part layout-hzf_top
layout-hzf_top_eco`` ran their stages from the clock tree on. The DEFs came out as released (05a8a1ce...,
d37fd632..., 5faf5070...), the partition's database unchanged, so its views were not rebuilt, and a second make had
nothing to do. With the variable set back to 1 the grade partition rebuilt release 2.0's DEF (dbe97a1e...).

Open
----

* Fewer ends are padded, so more ends sit close to the margin. At FF in sign-off, ends under 15 ps of hold rose from 4
  to 270 (func), 7 to 41 (shift) and 8 to 133 (capture). The worst stays +9.0 ps.
* Setup at func SS fell from +17.9 to +16.6 ps, 1.6 ps above the aim, on a path that the change does not touch.
* Only the slack, electrical and clocks checks of sign-off were run. The whole run (DRC, LVS, equivalence, gate-level
  simulation, power and IR among its checks) was not.
* The grade's top was not rebuilt on the new partition views, and its sign-off was not run. Its credit input's hold
  (+2.6 ps in release 2.0, listed as pending) depends on the port reference, which moved by about 1 ps in the flat
  script.
