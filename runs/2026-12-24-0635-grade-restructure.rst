Restructure of the grade top's cones
====================================

Release 2.0's top kept +9.7 ps of setup at func SS on u_output.credit[6] into u_output.write_pointer[6]. The cone ran
through credit_held, an OR over the 8-bit credit count, then bypass, queue_write and the pointer's increment, in
series. The queue count and the event flags hung on the same OR, and the occupancy count took chunk_in_valid at its
adder's carry. Release 2.0 met these paths with late clocks on the credit counter's neighbours, the occupancy count and
the counters.

The patch eco/grade_1250.patch (specification, section Registers of release 2.1) makes credit_held and queue_nonempty
registers of their own, forms the pointers, the queue count, the credit count and the occupancy ahead and chooses them
with the late enables, and gives each counter's low half a registered all-ones flag. Both flags follow the count by at
most one step a cycle, so their next values come from flags of the present count. The proofs are in the record "Proofs
of the grade's restructure".

The changes went in one at a time, each on a path report of the layout before it (record "Layout of release 2.1 of
the grade"):

* output queue control and occupancy count: release 2.0's worst path (credit[6] into write_pointer[6]);
* the counters' flags: the counters read +10.9 ps at the flow's finish stage once their late clock was taken back
  (kept_count[127], attempt 1);
* queue_nonempty: sign-off read queue_count[1] into the occupancy count at -36.1 ps (attempt 6) and into the event
  flags at +14.2 ps (attempt 3), both through the OR over the queue count.

A fourth change, each counter half chosen between its count and the count plus one, read 8 ps worse in sign-off than
the adder with the flag on its carry input (attempt 18) and was taken back.

Paths before and after
----------------------

Sign-off's worst setup at func SS into each cone's registers, from its slack table (release 2.0: run "Release 2.0
sign-off"; release 2.1: run "Release 2.1 sign-off", whose top is attempt 19's layout).

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 2.0, worst start
     - Release 2.0
     - Release 2.1, worst start
     - Release 2.1
   * - write pointer
     - credit[6]
     - +9.7 ps (write_pointer[6])
     - core reset
     - +120.8 ps (write_pointer[6])
   * - queue count
     - queue_count[2]
     - +11.7 ps (queue_count[7])
     - credit_held
     - +49.0 ps (queue_count[7])
   * - occupancy count
     - credit[6]
     - +25.1 ps, with a late clock
     - credit_held
     - +28.9 ps, with no late clock
   * - counters
     - gather_mask[0]
     - +12.6 ps, with a late clock
     - gather_valid
     - +22.5 ps, with no late clock
   * - credit count
     - queue_count[2]
     - +34.8 ps
     - core reset
     - +41.9 ps
   * - event flags
     - credit[6]
     - +19.0 ps
     - gather_mask[1]
     - +65.3 ps
   * - credit_held, queue_nonempty, counter flags
     - (not registers)
     - 
     - gather_mask[2], core reset
     - +167.4, +41.6, +45.5 ps

The occupancy count now binds on the release count from the east strip, 280 um away, from credit_held through
queue_read and the release count into the occupancy's choice. It is the cone that would bind next at the top, beside
the scan inputs into the east partitions (record "Release 2.1 sign-off").

What went unchecked
-------------------

This record gave the number of cells and of logic cells on the flow's worst path into each cone, on release 2.0's and
2.1's routed layouts. Those counts came from a session that was not committed, and they are dropped. No committed
script counts the cells of a path: ``scripts/cell_mix`` counts a netlist's cells by threshold flavour and
``scripts/cell_classes`` a level's placed cells by class. Release 2.0's layouts are no longer in the build to count
them again. The slacks above are sign-off's own and stand.
