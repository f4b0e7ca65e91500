Review cases on the design before and after the change
======================================================

Runs of 2026-12-23 03:55 to 04:45 UTC. The bench's new directed tests ran in Verilator on the RTL of commit d25c84b,
extracted read-only, and then on the RTL of commit 2d6e475. The project's scan shift simulation ran on the top's placed
netlist of the first full pass, before the scan-enable change.

Three faults from a second review of the plan were each shown on the earlier design:

* Clear numbers (R12). With clear 255 held on die 0's link, chunks of the new frame were tested against the old
  frame's bounds and die 0 was removed, 60 lines in all::

      chunk 117 left with mask 0010 removed 0001, expected route 0011 may 0000 must 0000
      chunk 12c left with mask 0010 removed 0001, expected route 0011 may 0000 ...

* Group B's scan enable (R13). The bench's check of both groups' enables against the port gave 11 lines such as
  ``group B's scan_en is 1 at a falling edge, group A's was 0 at the rising edge before``. The scan shift simulation
  with scan_en lowered as the tester does failed with 5,052 mismatches, all in group-B chains.

* AXI reset alone (R14). After the apply, 242 chunks left by the reset map instead of to all four dies, and the link
  error bits were set by updates outside the reset map::

      chunk 5e4 left with mask 0011 removed 0000, expected route 1111 may 0000 must 0000

The link FIFO burst test, which fills every FIFO behind a waiting clear, passes on both designs. It was seen to fail on
a copy of the new RTL whose look-ahead allowed 15 held entries instead of 14 (``link 0 took 19 messages into a stopped
fifo of 16``).

.. list-table::
   :header-rows: 1

   * - Check
     - before (d25c84b)
     - after (2d6e475)
   * - bench, 12 runs in Verilator
     - 12 fail (every run also reads STATUS.checker_written)
     - 12 pass
   * - bench, 12 runs in the four-state simulator
     - not run
     - 12 pass
   * - scan shift simulation of the top, scan_en lowered as the tester does
     - fail, 5,052 mismatches in group B
     - pass (see the record of the second full pass)
   * - workload figures
     - 100%, 100%, 9 cycles
     - 100%, 100%, 9 cycles

The check of both groups' scan enables is bound into the top by the project's bench build only, because it reads the
partitions' scan_en pins. The sign-off bench, gate-level runs and mutants do not run it. The netlist-level case is held
by the scan shift simulation in CI.
