Layout of release 2.1 of the grade
==================================

Release 2.0's grade top closed on clock skew: the credit counter, the occupancy count and the counters were clocked
late, and the credit register's input held through its early clock and one named buffer. Release 2.1 restructures the
top's critical cones (specification, section Registers of release 2.1) and lays the top out again on the same die,
pins and partition outline. Every attempt below is a full top layout from synthesis, judged at placement or after the
tree and then in sign-off's slack, clocks, electrical and parasitics checks (``--only``, own output folder). The
flow is deterministic at its eight threads, so each attempt repeats exactly. Attempts 1 to 9 use release 2.0's routed
partition; from attempt 10 on the partition is release 2.1's (record "Hold cells of the grade's partition").

Cause and fix
-------------

With the output queue control and the intake's occupancy restructured and the late clocks taken back, the worst
placement slack rose from +31.2 ps (release 2.0) to +63.2 ps and the credit cone left the list. The flow still read the
counters at +10.9 ps after the finish stage, so the counters' look-ahead flags went in (attempt 2). Sign-off then
named queue_count into the occupancy count (-36.1 ps, attempt 6) and into the event flags (+14.2 ps, attempt 3), both
through the OR over the queue count, and queue_nonempty became a register of its own (attempt 7).

The rest of the attempts closed the gap between the flow's reading and sign-off's, which decided more than the logic
did. In order: each gate input timed on its own, as sign-off's timer does (the test clock muxes carry one clock on two
inputs); the port reference taken from sign-off's register set at each corner and read after the wires; the routed
extraction's capacitance scaled by net size; 10 ps more setup on port paths, whose reference sign-off reads 15 ps
later; a setup aim of 26 ps for the clock buffers that sign-off reads about 6% slower; and hold repaired on the routed
wires alone, because global routes read the credit register's input 60 ps short. Between registers the hold repair
mends only the ends under 6.5 ps and pads none that meet it, which halved the top's hold buffers.

The scan-enable trees needed three attempts. Placement's timing-driven buffering had already chained each group's
net before the tree script ran, so the first tree found one sink (attempt 2); the script now takes up those buffers
first. The first working tree let the enable gate drive 18 trunk buffers over the die (34 slew failures, attempt 3),
the second left 408 ps of slew on a trunk input (attempt 14), and the third keeps every trunk net within 150 um and six
loads, under one buffer at the middle and a root buffer at the gate. Attempt 13's tree and spare tie nets carried the
names of their cells, which sign-off's netlist readers refused (rtl, structure, equiv and five more checks errored).

A layout change moved sign-off's worst endpoint between the credit count, the counters, the scan inputs into the east
partitions and the credit register's input by up to 15 ps from one attempt to the next, so no single attempt proves a
margin. Attempt 19 is the layout of record.

.. list-table:: attempts at the top; flow figures at the finish stage, sign-off's worst setup at func SS and worst hold
   :header-rows: 1

   * - Attempt
     - Change
     - Flow setup / hold ps
     - Sign-off setup ps
     - Sign-off hold ps
     - Hold buffers
   * - 1
     - output and intake restructured, late clocks taken back
     - -16.9 / -
     - -6.1 (route_out_credit)
     - +11.1
     - -
   * - 3
     - counters' flags, spare cells, first scan-enable tree
     - +11.4 / -1.7
     - +14.2 (event flags); electrical failed
     - +13.6
     - -
   * - 4
     - tree trunk of fanout 4 with a root buffer
     - -0.6 / -
     - +15.2 (route_out_credit)
     - +6.8
     - -
   * - 5
     - fixed HB4xp67 ahead of credit_pulse after the tree
     - -36.4 / -
     - not run
     - not run
     - -
   * - 6
     - each gate input timed on its own
     - -33.9 / -
     - -36.1 (occupancy)
     - -
     - -
   * - 7
     - queue_nonempty registered
     - +7.0 / -0.9
     - +7.4 (counter flags)
     - +2.5 (link2 data)
     - 954
   * - 8
     - hold margin 6 ps on every end
     - -1.5 / -
     - failed
     - -
     - 4,191
   * - 9
     - port reference after the wires, input hold margin 6 ps, setup margin 18 ps
     - -8.7 / +1.1
     - -3.1 (scan_in into the east strip)
     - +4.3
     - 1,054
   * - 10
     - release 2.1's partition
     - +17.0 / -0.9
     - +1.6 (scan_in into u_part3)
     - +5.1
     - 880
   * - 11
     - routed capacitance scaled by net size
     - +12.7 / +0.1
     - +12.7
     - +9.8
     - 869
   * - 12
     - leakage recovery stops at 18 ps
     - +18.3 / +0.1
     - +14.0 (scan_in into u_part1)
     - +9.8
     - 869
   * - 13
     - 10 ps more setup on port paths
     - +18.2 / +0.1
     - +19.4; rtl and seven more errored on names
     - +7.7
     - 903
   * - 14
     - nets named apart, hold repair of missed ends under 1 ps
     - +8.4 / +1.3
     - +24.1; trunk slew failed
     - +5.9
     - 635
   * - 15
     - trunk within 150 um, middle and root buffers
     - +18.8 / +1.4
     - +11.7 (credit count)
     - +4.7 (scan hop)
     - 703
   * - 16
     - setup margin 26 ps, hold margin 3 ps
     - +19.5 / +3.7
     - +12.9 (counters)
     - +4.6 (scan hop)
     - 706
   * - 17
     - hold margin 5.5 ps
     - -141.9 / +6.0
     - -131.8 (route_out_credit)
     - -
     - 939
   * - 18
     - hold on routed wires alone; counters as muxes of formed-ahead halves
     - +3.8 / +5.6
     - +4.7 (counters)
     - +4.5
     - 538
   * - 19
     - counters back to adders; hold margin 6.5 ps
     - +19.2 / +6.8
     - +22.1 (scan_in into u_part1)
     - +6.7 (scan hop)
     - 565

Attempts 2 and 14's first try stopped in the flow (the tree's first sink count, and the recovery's hold guard at
-0.01 ps) and have no row of their own. Attempt 18's counters, each half chosen between its count and the count plus
one, read 8 ps worse in sign-off than the adders with the flag on the carry input, and were taken back.

Attempt 19 in sign-off's checks other than mutants and DRC (output folder g21-t19full): every check passed but faults,
whose registered-carry patch still named release 1.2's counters and was rewritten. The port reference check passed
with every input group within 3.6 ps of sign-off, and flat timing read +20.8 ps of setup and +6.8 ps of hold between
registers.

What went unchecked
-------------------

The attempts ran in a working copy between commits 5301909 and 6130a5b, partly on settings that were committed after
the run. Attempt 8's failing slack items were not read. DRC and mutants ran only in the run "Release 2.1 sign-off".
