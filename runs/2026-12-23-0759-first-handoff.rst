First hand-off of both levels
=============================

Run of 2026-12-23 07:59 UTC: ``make handoff`` on the routed layouts of the second full pass at both levels, from a clean
tree at commit 7420f29, with the sessions at two threads. It took 63 s from the routed layouts, the IR script's eight
analyses included, and 1.7 s when run again with nothing changed.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - hzf_part, bytes
     - hzf_top, bytes
   * - GDS
     - 33,668,780
     - 59,216,964
   * - DEF
     - 29,150,940
     - 24,388,007
   * - LEF
     - 24,366
     - 110,219
   * - Liberty SS, TT, FF
     - 372,965, 369,511, 368,005
     - 1,677,500, 1,692,900, 1,635,360
   * - Verilog, with supply pins
     - 3,736,406, 3,049,240
     - 3,547,403, 1,923,543
   * - SPEF
     - 37,736,960
     - 15,599,145
   * - SDC func, shift, capture
     - 3,756, 2,539, 2,683
     - 5,295, 3,854, 3,784
   * - scan chains
     - 416,439
     - 1,990,650
   * - IR maps, four
     - 43,120
     - 82,369

::

    scan_chains hzf_part: 8 chains, lengths 507 to 508, 4060 flops, build/handoff/hzf_part/hzf_part_scan_chains.csv
    scan_chains hzf_top: 38 chains, lengths 302 to 508, 18120 flops, build/handoff/hzf_top/hzf_top_scan_chains.csv
    handoff_manifest build/handoff/hzf_part/manifest.txt: 17 views, 108.9 MB
    handoff_manifest build/handoff/hzf_top/manifest.txt: 17 views, 111.9 MB

SPEF
----

The first version of the rules copied the finish stage's SPEF. Its wire capacitance was well above that of a sign-off
parasitics run (``signoff run --only parasitics``) on the same layouts, because the layout tool extracts with its own
engine. The hand-off SPEF is now extracted by OpenROAD from the routed DEF with the platform's rules and the via
resistances of ``flow/rc.tcl``, and it equals the sign-off run's SPEF of each level byte for byte past the date line.
Sign-off's SS, TT and FF SPEFs are identical to each other.

.. list-table::
   :header-rows: 1

   * - Level
     - finish stage's SPEF, total pF
     - sign-off's SPEF, total pF
     - ratio, whole and median net
   * - hzf_part
     - 26.70
     - 24.52
     - 0.918, 0.885
   * - hzf_top
     - 17.02
     - 15.55
     - 0.914, 0.876

Checks seen to fail
-------------------

Each check of the hand-off was run once on a bad input:

* a view emptied after it was made: ``handoff_manifest: FAIL, view build/handoff/hzf_top/hzf_top_TT.lib is empty``;
* a fold that wrote each set_load as 6 fF: ``handoff: build/handoff/hzf_part/hzf_part_func.sdc reads back other than
  constraints/hzf_part_func.sdc``, and the file was removed;
* a session that wrote nothing (the layout tool replaced by ``true``): ``handoff: build/handoff/hzf_top/hzf_top_pg.v was
  not written``;
* a voltage file that the IR script does not write: ``handoff: the IR script wrote no
  build/own/ir_peak/hzf_top_func_GND.csv``;
* a partition netlist with one SI pin moved to another chain's port, and a stitch list with two flops swapped, in the
  chain trace.

Not checked
-----------

The netlists with supply pins were not run through LVS here. The partition's equals the sign-off run's own LVS netlist
but for the order of its ports. The Liberty views read the finish stage's SPEF, as the partition's views stage does, so
their wire delays rest on the higher capacitance above. The folded SDCs were also read by OpenSTA with the top's
netlist, SPEF and SS Liberty, one mode a session, which timed all three modes.
