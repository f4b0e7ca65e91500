Release 2.2 sign-off
====================

One ``make -j 2 signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 75a98f4, with build/ a link to an empty
folder, from 17:20 to 19:11 UTC (6,616 s, exit code 0). It built release 1.1's levels, the ECO into release 1.2's top,
the grade's two levels and release 2.2's metal-only change of the grade's top to GDS, ran the grade's bench and release
2.2's at 800 and 888.8 ps, the grade's proofs and release 2.2's, the counter wrap test with its faults and the lockstep
test, wrote the hand-off views of every slot, signed off the five levels and ran every script of the project on both
grades and on the changed top. ``signoff run --release -j 8`` then ran at each level on the same build, one at a time.

::

    SIGNOFF PASS hzf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS hzf_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hzf_top_1250: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS hzf_top_1250_eco: 31 passed; not applicable: antenna, rebuilt, record
    formal status equiv: PASS, successful proof by k-induction in 17 s
    formal status idle: PASS, successful proof by k-induction in 1 s
    COUNTER WRAP FAULTS PASS
    metal change timing: worst setup 20.6 ps at sign-off's func SS over the change's paths
    setup correlation: mean +2.4 ps, worst 11.0 ps apart, beyond the aim of 10 ps    (hzf_top_1250_eco)
    PASS counter clear: setup +84.4 ps at func SS (limit 0 ps)    (hzf_top_1250_eco)
    COUNTER CLEAR FAULT CAUGHT

Release runs, one level at a time on the same build, at commit 1390d78 for the reruns (the same stage inputs as
75a98f4): hzf_part's first release run failed its release-only fault vdd_straps_sparse without the fault planted,
because sign-off's copy of a project over 3 GB left out release 1.2's top DEF, which the fault's IR script reads and
its needs did not name; hzf_top_eco's then failed its levels check on that report. Commit 1390d78 adds the DEF and
SPEF to the fault's needs, and both levels ran again after the others.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - hzf_part (first run, at 75a98f4)
     - SIGNOFF FAIL: faults (vdd_straps_sparse's clean run, above)
     - 663 s
   * - hzf_top_eco (first run, at 75a98f4)
     - SIGNOFF FAIL: levels (hzf_part's report)
     - 1,002 s
   * - hzf_part_1250
     - SIGNOFF PASS, 30 checks passed
     - 611 s
   * - hzf_top_1250
     - SIGNOFF PASS, 32 checks passed
     - 1,150 s
   * - hzf_top_1250_eco
     - SIGNOFF PASS, 32 checks passed
     - 1,179 s
   * - hzf_part (again, at 1390d78)
     - SIGNOFF PASS, 30 checks passed
     - 643 s
   * - hzf_top_eco (again, at 1390d78)
     - SIGNOFF PASS, 32 checks passed
     - 1,086 s

Every fault of the project was caught (six at hzf_top_1250_eco, eight at hzf_top_1250) and every recorded figure
matched, with nothing open at any level.

Releases 1.2 and 2.1 came out the same as in the run "Release 2.1 sign-off": the DEF, netlist and GDS of hzf_part,
hzf_top_eco, hzf_part_1250 and hzf_top_1250 are byte for byte those of its build. The changed top's DEF (sha256
e129f2d7) is that of the last working attempt in "Metal-only change of the grade's top".

Sign-off's frozen check on hzf_top_1250_eco (report.json of the run):

::

    ports 0 changes / pins 0 / pin_order 0 / outline 0 / placement 0 / base_layers 0 / clock_tree 0
    layer/M5 to layer/M9 0 changes each / layer/V4 to layer/V9 0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 45

Targets against release 2.1
---------------------------

Sign-off's figures, each mode and corner in a session of its own; flat figures from the project's flat timing script
on the routed layouts; the other rows from the project's scripts and benches in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Aim
     - Release 2.1 (hzf_top_1250)
     - Release 2.2 (hzf_top_1250_eco)
   * - SIGNOFF PASS, frozen passing
     - pass at all five levels and the three changed tops
     - pass
     - pass at all five; frozen passes at hzf_top_eco, hzf_top_1250 and hzf_top_1250_eco
   * - frozen: cells added / removed / moved / resized, nets rerouted
     - 0 / 0 / 0 / 0, at most 46
     -
     - 0 / 0 / 0 / 0, 45
   * - base layers with fill, Metal5 to Metal9, V4 to V9
     - unchanged
     -
     - unchanged (frozen check); wire on Metal5 to Metal7 the same to 0.1 um
   * - setup at func SS: top / flat between registers
     - at least +15 ps
     - +22.1 / +20.8 ps
     - +20.6 / +20.8 ps
   * - hold, every mode and corner: top / flat between registers
     - at least +5 ps
     - +6.7 / +6.8 ps
     - +6.7 / +6.8 ps
   * - the change's own paths at func SS (record "Metal-only change of the grade's top")
     - at least +15 ps each
     -
     - +20.6 ps at the worst (queue_nonempty's tap into the occupancy count)
   * - scan_en hold beyond the 5 ps margin at capture FF
     - at most 15 ps, hold at least +5 ps
     - 17.9 ps
     - 17.9 ps, bypass not made (open)
   * - setup at shift and capture SS
     - at least 0
     - +387.5 ps
     - +387.4 ps
   * - scan-enable trees' insertion at SS, A / B
     - as release 2.1
     - 439.0 to 577.2 / 582.7 to 770.5 ps
     - 439.0 to 577.2 / 582.7 to 770.5 ps
   * - power at the workload (TT)
     - as release 2.1
     - 188.6 mW
     - 188.7 mW
   * - static IR at 1.25 x peak, func, VDD / VSS; sign-off's at the workload
     - 2.4%; 1.92%
     - 1.075% / 1.129%; 1.008%
     - 1.075% / 1.129%; 1.008%
   * - stagger of the shift edges, SS / FF
     - at least 1.0 ns
     - 1085.7 / 1139.4 ps
     - 1085.6 / 1139.4 ps
   * - chains, shift simulation
     - within 10%
     - 328, 328, 328 / 309, 308, 308; 38 flushed
     - the same chains; 38 chains, 18,149 flops flushed
   * - SLVT share, placed cells, cell area
     - at most 35%
     - 5.1%, 10,987, 1,450.7 um2
     - 5.1%, 10,987, 1,450.7 um2
   * - flow against sign-off, 20 worst endpoints at func SS
     - within 10 ps
     - 11.0 ps, mean +4.9 ps
     - 11.0 ps, mean +2.4 ps (open)
   * - bench at 800 and 888.8 ps (make bench-status, 28 Verilator and 44 four-state runs)
     - 100% / 100% / 9 cycles
     -
     - 100% / 100% / 9 cycles; sign-off's bench 21 of 21
   * - proofs: equivalence with the STATUS monitor, idle property
     - both pass, each failing on its fault
     -
     - pass in 17 s and 1 s; faults status_bits_other_address and status_idle_ignores_queue caught
   * - mutants
     - sign-off's bars
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Seen and left alone: the changed top's worst setup moved from u_part1/scan_in[3] (+22.1 ps, which it still reads) to
the occupancy count behind queue_nonempty's tap (+20.6 ps); the counter clear reads +84.4 ps on the changed top
against +84.3 ps; the review's leftovers of release 2.1 ran in the same make: ``make counter-wrap-faults`` caught both
counter faults and the counter clear's fault was caught.
