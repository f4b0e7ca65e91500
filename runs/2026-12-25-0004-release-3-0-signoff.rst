Release 3.0 sign-off
====================

One ``make -j 2 signoff SIGNOFF_RECORD=--release`` on a clean clone of commit a3178c9, with build/ a link to an empty
folder, from 00:04 to 02:27 UTC (8,569 s, exit code 0). It built the seven levels to GDS (release 1.1's levels and
the ECO into release 1.2's top, the grade's two levels, release 2.2's metal-only change and the compact derivative's
partition and top), ran the grade's bench and release 2.2's at 800 and 888.8 ps, the proofs, the counter wrap test
with its faults and the lockstep test, wrote the hand-off views of every slot, signed off each level with
``signoff run --release`` and ran every script of the project on the layouts of both grades, the changed top and the
compact derivative. Every sign-off run of the make was a release run: it judged the release bars and compared the
figures with runs/signoff.csv, whose compact rows were written by the whole sign-off runs of both compact levels on the
working build at the same layouts (record "Compact floorplan"). A release run can't also record, so the make ran no
separate recording run.

::

    SIGNOFF PASS hzf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hzf_top_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS hzf_part_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hzf_top_1250: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS hzf_top_1250_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS hzf_part_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hzf_top_compact: 32 passed; not applicable: antenna, rebuilt
    check_floorplan hzf_part_compact: PASS    (routed 67.7%, at least 65%)
    check_floorplan hzf_top_compact: PASS
    SCAN SHIFT PASS 38 chains 18153 flops 540 shifts    (compact)
    PASS ir hzf_top_compact func VSS: 1.254% at 1.25 x peak (1.003% at 183.0 mW) (limit 2.4%)
    setup correlation: mean +1.8 ps, worst 5.4 ps apart, within the aim of 10 ps    (hzf_top_compact)
    PASS port reference: every input group's hold at FF within 5 ps of sign-off's    (hzf_top_compact)

Releases 1.2, 2.1 and 2.2 came out the same as in the run "Release 2.2 sign-off": the DEF, netlist and GDS of
hzf_part, hzf_top_eco, hzf_part_1250, hzf_top_1250 and hzf_top_1250_eco are byte for byte those of its build. The
compact levels' DEFs and netlists are byte for byte those of the working build on which their figures were recorded.

Sign-off's frozen check on hzf_top_compact against release 2.2's routed top, with the ports alone kept:

::

    frozen ports 0 changes

Targets against release 1.2
---------------------------

Sign-off's figures, each mode and corner in a session of its own; flat figures from the project's flat timing script;
the other rows from the project's scripts and the bench in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Aim
     - Release 1.2 (hzf_part, hzf_top_eco)
     - Release 3.0 (hzf_part_compact, hzf_top_compact)
   * - SIGNOFF PASS
     - all seven levels, one run
     - five levels pass (run "Release 2.2 sign-off")
     - SIGNOFF PASS at all seven, release bars, nothing open
   * - die area, partition / top
     - at most 8,500 / 49,500 um2 (locked)
     - 10,069 / 56,888 um2
     - 8,405 / 48,921 um2
   * - routed utilization, partition
     - at least 65%
     - 54.3%
     - 67.7% (3,174 um2 of cells and 2,247 um2 of macros in 8,005 um2)
   * - top outline
     - about 1.6:1, west to east
     - 1.59:1
     - 1.60:1 (279.612 x 174.960 um)
   * - setup at func SS, partition / top / flat
     - at least +15 ps
     - +65.9 / +44.6 / +38.1 ps
     - +27.4 / +38.6 / +30.2 ps
   * - hold in every mode and corner, partition / top / flat
     - at least +5 ps
     - +8.0 / +13.9 / +11.2 ps
     - +11.6 / +6.9 / +6.7 ps (all at FF; shift and capture as func at the top)
   * - input hold beyond the 5 ps margin, worst group at its binding mode and corner
     - at most 15 ps
     - up to 39.1 ps
     - 23.0 ps on link0, seven of nine groups over 15 ps (open)
   * - flow against sign-off, the top's 20 worst setup endpoints at func SS
     - within 10 ps
     - 17.6 ps
     - 5.4 ps at most, mean +1.8 ps
   * - latency, chunk and update rates
     - at most 11 cycles, 100%, 100%
     - 9, 100%, 100%
     - 9, 100%, 100%
   * - IR at 1.25 times peak, func, partition / top (VDD / VSS)
     - at most 0.6% / 2.4%
     - 0.245 / 0.305%, 1.020 / 1.068%
     - 0.279 / 0.309%, 1.105 / 1.254%
   * - IR at 1.25 times peak, shift, partition / top (VDD / VSS)
     - at most 0.6% / 2.4%
     - 0.094 / 0.116%, 0.464 / 0.421%
     - 0.104 / 0.171%, 0.468 / 0.487%
   * - sign-off IR at the workload, partition / top (VDD / VSS)
     - at most 0.48% / 1.92%
     - 0.121 / 0.154%, 0.470 / 0.921%
     - 0.161 / 0.217%, 0.540 / 1.072%
   * - power at the workload (TT)
     - at most 171.8 mW
     - 171.8 mW
     - 173.9 mW (open)
   * - SLVT share, partition / top
     - at most 35%
     - 1.5% / 8.9%
     - 2.9% / 2.6%
   * - chains; stagger at SS / FF
     - 8 per partition and 6 at top within 10%; at least 1.0 ns
     - met; 1082.2 / 1138.9 ps
     - 8 x 507 to 508; 329, 329, 329 (A), 309, 309, 308 (B), 38 chains flushed; 1079.1 / 1129.4 ps
   * - cells (placed), partition / top
     - at most 44,000 / 26,000
     - 19,030 / 10,716
     - 21,267 (3,174 hold buffers) / 10,828 (111 spare cells, 576 hold buffers)
   * - DRC, router markers, LVS
     - as a stock block
     - 0, 0, pass
     - 0 (36 of 96 and 101 of 504 windows), 0, pass
   * - mutants all / control, coverage
     - sign-off's bars
     - 100 / 95%, 90 / 95%
     - 100 / 95% (partition), 90 / 95% (top); lines and branches 100% at both

The hold of 6.9 ps at the top is u_counters.dropped_count[2] into dropped_count[1]'s scan input at FF, in every mode.
The partition's worst setup at func SS is a scan input into read_word[474] in the functional mode's test budget; its
worst register path, a read slot into the region test, keeps more.

Not met, in signoff/pending: the compact top's power (173.9 mW against 171.8 mW) and its inputs' hold surplus (23.0 ps
at the worst). The IR and power figures rest on the typical-only macro views and are estimates. Sign-off's DRC samples
windows of the dies.
