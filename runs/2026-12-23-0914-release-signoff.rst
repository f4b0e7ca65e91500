Release 1.0 sign-off
====================

One ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 4b49b5b, with an empty build folder under
/var/cache, from 09:14 to 09:42 UTC (1,631 s): synthesis, layout and GDS of both levels, the hand-off views, the whole
sign-off of each level with the figures recorded, and every script of the project on the same routed layouts. The make
ended with exit code 0. The layouts came out byte-identical to those of the run "Closure at the 54% outline". Later
commits change only documents, run records, the recorded figures and the pictures. The release runs that followed are
at the end.

hzf_part::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  lvs          7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  slack        54 of 54 items passed, 124 s
    PASS  crossings    8 of 8 items passed, 126 s
    PASS  corners      14 of 14 items passed, 128 s
    PASS  constrained  26 of 26 items passed, 258 s
    PASS  clocks       18 of 18 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 258 s
    PASS  sdc          30 of 30 items passed, 258 s
    PASS  routing      6 of 6 items passed, 279 s
    PASS  macros       7 of 7 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  rtl          6 of 6 items passed, 378 s
    PASS  bench        16 of 16 items passed, 378 s
    PASS  power        4 of 4 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  ir           2 of 2 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 499 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 4 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

hzf_top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  design       14 of 14 items passed, 21 s
    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   19 of 19 items passed, 111 s
    PASS  slack        54 of 54 items passed, 112 s
    PASS  crossings    9 of 9 items passed, 113 s
    PASS  corners      14 of 14 items passed, 113 s
    PASS  routing      6 of 6 items passed, 149 s
    PASS  macros       11 of 11 items passed, 164 s
    PASS  bench        21 of 21 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  clocks       30 of 30 items passed, 224 s
    PASS  constrained  26 of 26 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 224 s
    PASS  sdc          35 of 35 items passed, 225 s
    PASS  power        8 of 8 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  rtl          6 of 6 items passed, 326 s
    PASS  ir           2 of 2 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 781 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 3 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hzf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's own scripts::

    PASS ir hzf_part func VDD: 0.245% at 1.25 x peak (0.196% at 41.6 mW) (limit 0.6%)
    PASS ir hzf_part func VSS: 0.305% at 1.25 x peak (0.244% at 41.6 mW) (limit 0.6%)
    PASS ir hzf_top func VDD: 1.020% at 1.25 x peak (0.816% at 181.0 mW) (limit 2.4%)
    PASS ir hzf_top func VSS: 1.071% at 1.25 x peak (0.857% at 181.0 mW) (limit 2.4%)
    PASS ir hzf_part shift VDD: 0.094% at 1.25 x peak (0.075% at 17.7 mW) (limit 0.6%)
    PASS ir hzf_part shift VSS: 0.116% at 1.25 x peak (0.093% at 17.7 mW) (limit 0.6%)
    PASS ir hzf_top shift VDD: 0.463% at 1.25 x peak (0.370% at 75.4 mW) (limit 2.4%)
    PASS ir hzf_top shift VSS: 0.411% at 1.25 x peak (0.329% at 75.4 mW) (limit 2.4%)
    PASS utilization: 54.3% = (2978 um2 of cells + 2247 um2 of macros) / 9630 um2 of core, routed (54% +- 1%)
    check_floorplan hzf_part: PASS
    check_floorplan hzf_top: PASS
    check_scan hzf_part: PASS
    check_scan hzf_top: PASS
    SCAN SHIFT PASS 38 chains 18120 flops 540 shifts
    PASS build/hzf_part/6_final.v: 19030 cells, SLVT 280 (1.5%), LVT 895, RVT 17855 (SLVT at most 35%)
    PASS build/hzf_top/6_final.v: 11895 cells, SLVT 881 (7.4%), LVT 897, RVT 10117 (SLVT at most 35%)
    RESET CHECK PASS 0 unknown control outputs (limit 0)
    PASS stagger shift SS: separation 1058.0 ps (A to B 1145.1, B to A 1058.0) (limit 1000 ps)
    PASS insertion difference shift SS: group B minus group A +45.9 ps (limit +-250 ps)
    PASS stagger shift FF: separation 1157.6 ps (A to B 1173.3, B to A 1157.6) (limit 1000 ps)
    PASS insertion difference shift FF: group B minus group A +4.1 ps (limit +-250 ps)
    PASS flat setup func SS: worst slack 11.9 ps between registers (limit 0 ps), u_part2/u_link_fifo.read_pointer[2]$_SDFF
    PASS flat hold func SS: worst slack 28.1 ps between registers (limit 0 ps), u_counters.kept_count[103]$_DFF_P_/QN -> u
    PASS flat setup func FF: worst slack 227.3 ps between registers (limit 0 ps), u_part0/u_tile_store.read_word[510]$_DFF
    PASS flat hold func FF: worst slack 11.2 ps between registers (limit 0 ps), u_part3/u_update.write_data[126]$_DFF_P_/Q
    PASS flat setup shift SS: worst slack 374.1 ps between registers (limit 0 ps), u_output.gather_mask[0]$_DFF_P_/QN -> u
    PASS flat hold shift SS: worst slack 38.2 ps between registers (limit 0 ps), u_part1/u_verdict.hidden$_SDFF_PP0_/QN ->
    PASS flat setup shift FF: worst slack 761.4 ps between registers (limit 0 ps), u_output.gather_mask[0]$_DFF_P_/QN -> u
    PASS flat hold shift FF: worst slack 10.3 ps between registers (limit 0 ps), u_part1/u_verdict.hidden$_SDFF_PP0_/QN ->

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - hzf_part
     - hzf_top
   * - setup func SS / FF
     - +65.9 / +190.6 ps
     - +15.3 / +221.9 ps
   * - setup shift SS / FF
     - +117.3 / +231.6 ps
     - +370.8 / +756.1 ps
   * - setup capture SS / FF
     - +117.3 / +231.6 ps
     - +370.8 / +756.1 ps
   * - hold func SS / FF
     - +33.5 / +10.4 ps
     - +37.8 / +14.6 ps
   * - hold shift SS / FF
     - +25.4 / +8.0 ps
     - +37.8 / +14.6 ps
   * - hold capture SS / FF
     - +25.4 / +8.0 ps
     - +37.8 / +14.6 ps
   * - sign-off IR at the workload, VDD / VSS
     - 0.121% / 0.154%
     - 0.470% / 0.921%
   * - power at the workload (TT)
     - 39.8 mW
     - 172.2 mW, partitions included
   * - die
     - 124.3 x 81.0 um, 10,069 um2
     - 301.0 x 189.0 um, 56,888 um2
   * - cells
     - 16,617 synthesized, 19,030 placed, 8
     - 5,462 synthesized, 11,895 placed, 2

Release runs
------------

At 09:46 to 10:10 UTC ``signoff run --release`` ran on each level in the same clone, pulled to commit f26d0dd (the
recorded figures and documents only), on the same build. Both give SIGNOFF PASS with nothing open. The record check
passes on the figures just recorded, and every fault of the project's own scripts is caught (6 at the partition, 4 at
the top)::

    SIGNOFF PASS hzf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

hzf_top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  crossings    9 of 9 items passed, 37 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        54 of 54 items passed, 50 s
    PASS  corners      14 of 14 items passed, 54 s
    PASS  routing      6 of 6 items passed, 197 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  clocks       30 of 30 items passed, 255 s
    PASS  constrained  26 of 26 items passed, 255 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  sdc          35 of 35 items passed, 256 s
    PASS  macros       11 of 11 items passed, 275 s
    PASS  power        8 of 8 items passed, 301 s
    PASS  bench        21 of 21 items passed, 303 s
    PASS  rtl          6 of 6 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  gatesim      24 of 24 items passed, 349 s
    PASS  ir           2 of 2 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  drc          3 of 3 items passed, 820 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 44 s
    PASS  record       18 of 18 items passed, 0 s

A first start of the release runs was stopped after a few seconds, because the clone still held the recorded figures
as an uncommitted change. Stopping it emptied the sign-off folders of the make run, so the report files of that run
are those of the release runs, whose slack, power and IR figures are the same on the same layouts.

What was not checked: DRC ran on a sample of windows (36 of 117 at the partition, 118 of 589 at the top), the kit has
no antenna rules, and LVS traced metal to the cells' pins without extracting devices.

Tidy-up after the release runs
------------------------------

At 10:25 to 10:35 UTC three scripts were tidied: the clock tree procedures walk from a port once for both the trunk
marking and the mux search, the views stage script also writes the top's hand-off views, and the bench waits for the
end of a register reset in one task. In a scratch clone both levels rebuilt from the clock tree stage to DEFs
byte-identical to this run's, the partition's views and latency files and the top's hand-off Liberty and LEF came out
the same (their date lines aside), every run of ``make bench`` passed, and test=resets gave the counts of this run's
sign-off bench (chunks in 9620, verdicts exact 9149).

Runs of the same session behind the figures
-------------------------------------------

* The IR script was first driven by the workload's own activity at commit 37f2c75, on the layouts of 18c5a95 (func
  VDD 0.246% in the partition and 1.016% at the top, against 0.355% and 1.705% from the statistical activity). The
  method is in the specification (Power and IR drop); this run's figures replace those.
* ``make model`` at two threads took 2 min 22 s (6,590,868 states in the message model), and each of its seven fail
  variants failed with its named assertion.
* The faults of the project's scripts were run on copies of both configurations with ``--only faults``, and all ten
  were caught, before the release runs caught them again.
* The mutants check after the bench's new tests gave 30 of 30 and 19 of 20 at the partition and 27 of 30 and 19 of 20
  at the top, as in this run.
