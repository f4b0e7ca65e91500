Proofs of the grade's restructure
=================================

Runs of 2026-12-24 from 06:40 to 06:55 UTC, on the patched sources of release 1.2 and of the grade.

A run from reset of usual depth reaches neither the credit count's wrap nor a full queue, and an equivalence with every
register free starts from states that no reset reaches (credit 0 with credit_held set). The added registers are
therefore proven by induction on their own blocks, and the grade's top against release 1.2's by induction over every
register pair, with each added register held to its invariant (specification, Speed grade at 1.25 GHz, section
Registers of release 2.1).

The first equivalence runs held test_mode at 0, because the solver refuses the clocks that the top's clock muxes
derive unless every clock is modelled as free. With every clock free the equivalence also passed, in 19 s in place of
5 s, so test_mode and scan_en are free in the committed proof. The netlist equivalence tool refused the grade's RTL as
its candidate (Tools, section Equivalence), so the open formal tools run these proofs.

.. list-table::
   :header-rows: 1

   * - Grade patch
     - credit
     - counters
     - equivalence
   * - grade_1250.patch
     - pass, under 1 s
     - not run (no flags)
     - pass, 13 to 21 s; 141 register pairs (2,597 bits), 50 outputs and box inputs (310 bits), credit_held's invariant
   * - with the counters' restructure
     - pass, under 1 s
     - pass, 1 s
     - pass, 14 to 19 s; the same pairs and outputs, with the invariants of credit_held and both flags

The candidate with the counters' restructure was taken from outside the repository with ``make formal-grade
GRADE_PATCH=FILE``. Each row gives sby's "successful proof by k-induction".

.. list-table::
   :header-rows: 1

   * - Fault
     - Grade patch
     - credit
     - counters
     - equivalence
   * - credit_held cleared at a full count (sign-off fault grade_credit_held_next)
     - both
     - FAIL, step 4 from reset
     - pass
     - FAIL, step 1, invariant_u_output_credit_held
   * - read pointer formed from the write pointer (sign-off fault grade_read_pointer_ahead)
     - both
     - pass
     - pass
     - FAIL, step 1, equal_u_output_read_pointer and both memories' read addresses
   * - kept_low_full set at 16'hfffd
     - with the counters' restructure
     - pass
     - UNKNOWN (induction step fails), counted as a failure
     - FAIL, step 1, invariant_u_counters_kept_low_full

``signoff run signoff/hzf_top_1250.toml --only faults`` passed both new faults (the command exited 2 and printed
"formal credit: FAIL" and "formal equiv: FAIL"). Its third fault, lockup_latch_bypassed, could not run in that build
folder, which held no routed top. A time-out (``FORMAL_TIMEOUT=1``) failed with exit 124.

The patch then took in the counters' restructure and queue_nonempty, whose invariant (queue_count != 0) joined
credit_held's in the credit proof and in the equivalence's map. queue_nonempty first followed the count's own
increment, which is not inductive on the output block alone: a write at a count of 255 wraps the count to 0 while the
flag stays set, and the credit proof failed in its induction step. The flag now clears on a write at 255, as the
count does, and the proof passed. In the run "Release 2.1 sign-off", ``make formal-grade`` gave a pass in each proof
(credit 1 s, counters 1 s, equivalence 15 s, 141 register pairs with the invariants of credit_held, queue_nonempty
and both flags).

Not checked here: the contents of the partitions and queue memories, which both tops share as black boxes, the scan
chains, which placement stitches, and the grade's netlists, which sign-off's rtl check compares with the grade's RTL.
