Layout of the 1.25 GHz grade
============================

Both levels of the grade were laid out anew from release 1.2's sources, in the released die and pins, at core_clk
800 ps. Every attempt below ran the whole flow of the level from synthesis or from the stage that changed, with 8
threads, in the working tree's build folder, and was judged by sign-off's setup and hold (``signoff run --only slack``
with its own output folder) wherever the flow's figure was near the aim. The flow reads the top's port paths with a
reference register that differs from sign-off's, so its hold figures at the inputs ran 6 to 66 ps below sign-off's
(median 15 ps, 408 endpoints) and its setup figures on a few clock paths above them.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Change
     - Flow, setup / hold
     - Sign-off, setup func SS / hold
   * - 23:00
     - first layout, the platform's RC, budgets scaled from release 1.2 (450, 270, 360, 495, 504 ps)
     - +5.8 / +12.8 ps, 3,045.1 um2 of cells
     - +12.9 / +10.6 ps (link FIFO read pointer into u_update.message)
   * - 23:25
     - the grade's RC (run "RC correlation on release 1.2"), routed repair to +18 ps, leakage recovery
     - +18.1 / +1.9 ps, 3,008.5 um2, 186 cells back to RVT
     - +17.9 / +11.4 ps
   * - 23:33
     - budgets at the middle of the margin (520, 575, 375, 585, 540 ps)
     - +18.6 / +7.8 ps, 3,026.4 um2
     - +13.7 / +1.7 ps (u_config.reverse_z into the lane bounds; cfg_reverse_z in shift at FF)
   * - 23:43
     - the same with the routed repair aimed at +22 / +14 ps
     - +14.2 / +7.7 ps
     - not run, rejected on the flow's figure
   * - 23:47
     - back to the scaled budgets
     - as at 23:25 (the same DEF)
     - whole run: 29 checks passed, record not yet written

The first layout spent 1,603 hold cells at the clock tree stage against 955 in release 1.2, because the repair after
the tree swapped 3,529 cells to faster thresholds on paths that met. Those swaps shortened the short paths at FF. The
correlated extraction took the repair's aim closer to sign-off and gave back 37 um2. Budgets at the middle of the margin
left the partition 1 to 3 ps of room inside on its configuration and verdict ports and missed both margins, so the
specification keeps the scaled budgets (section Speed grade at 1.25 GHz, Partition interface budgets).

Top
---

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Change
     - Flow, setup / hold
     - Sign-off, setup func SS / hold
   * - 23:05
     - first layout, the platform's RC
     - +9.7 / -33.5 ps (u_output.credit_pulse in shift at FF)
     - not run
   * - 23:26
     - the grade's RC, the correlated partition
     - -9.7 / -6.9 ps
     - -10.1 ps (chunk_in_valid into u_intake.occupancy[7]) / +3.7 ps (route_out_credit into credit_pulse);
       credit_pulse's setup -7.1 ps
   * - 23:32
     - synthesis given 70 ps less on the intake and credit inputs
     - -41.0 / -3.9 ps
     - not run: synthesis kept the occupancy counter's ripple of full adders, and the routed repair took the credit
       path's hold cells out
   * - 23:40
     - occupancy counter placed at the intake ports, credit register clocked two tree levels earlier
     - -19.0 / +3.1 ps, +51.5 ps at placement
     - not run: the counter sits near the clock roots, 70 ps ahead of the mean arrival
   * - 23:45
     - occupancy counter two clock buffers later
     - +15.2 / -18.5 ps
     - not run: the setup repair took the credit path's hold cells out
   * - 23:50
     - credit register three tree levels earlier
     - +13.0 / -0.5 ps
     - +2.9 / +14.3 ps; under +15 ps: credit[6] into the queue's write clock gate (+2.9), into write_pointer[6]
       (+11.0), gather_valid and gather_hidden into the counters (+10.3 to +13.8)
   * - 00:05
     - gather registers, counters, counter clear, credit counter and queue pointers placed in the east strip
     - global routing overflowed: 1,098 nets across x = 271.9 um, up to 195% near (270.2, 85.5) um
     - rejected
   * - 00:25
     - credit counter and queue pointers alone in the east strip, counters one clock buffer later
     - +12.3 / -3.9 ps
     - +7.1 / +13.0 ps; one endpoint under +15 ps, credit[6] into write_pointer[6]
   * - 00:35
     - credit counter one tree level earlier as well
     - -9.9 / -0.1 ps
     - -4.9 ps (credit[6] into u_event_stretch.stretched[4]), rejected
   * - 00:40
     - the routed repair aimed at +20 ps
     - +13.7 / -5.5 ps
     - +7.1 / +13.0 ps, the same endpoint unchanged
   * - 00:44
     - write pointer one clock buffer later
     - -26.5 / +0.1 ps
     - -24.0 ps (gather_chunk[111] into scan_out[37], route_out_data[87]), rejected
   * - 00:47
     - back to the layout of 00:25
     - the same DEF
     - +7.1 / +13.0 ps; the whole run failed clocks: the credit register 100 ps ahead of the mean arrival and the
       occupancy counter 50 ps behind it (port skew at most 40 ps), and the credit register's clock slew 88 ps at TT
   * - 01:22
     - credit register one tree level earlier, occupancy counter one clock buffer later
     - +11.2 / -19.7 ps
     - +9.7 / -0.7 ps (route_out_credit into credit_pulse in shift at FF); clocks pass
   * - 01:30
     - a named BUFx2 (SLVT) ahead of the credit register, before the routed repair and held against it
     - +11.2 / -16.5 ps
     - +9.7 / +2.6 ps, clocks pass
   * - 01:34
     - the same with a BUFx2 (RVT)
     - +11.2 / -21.9 ps
     - -2.9 ps of hold: the repair replaced the path's HB4 delay cell by two buffers, rejected
   * - 01:40
     - the BUFx2 (SLVT) placed after the routed repair in a routing pass of its own
     - +0.4 / -11.4 ps
     - -13.8 ps (credit[6] into u_event_stretch.stretched[4]), rejected
   * - 01:50
     - back to the layout of 01:30
     - the same DEF
     - +9.7 / +2.6 ps

The credit register's input has 444 ps of budget in func and must hold from the scan clock's fall in shift, where its
register is clocked about 90 ps after the reference register that the budget counts from at FF. Each picosecond of
hold delay at FF costs about 2.5 ps at SS on that path, while an earlier clock costs setup and hold in the ratio of the
tree's delays at the two corners, about 1.8. Three tree levels earlier (85 ps at SS, 47 ps at FF) closed both.

The occupancy counter's input path from chunk_in_valid is a ripple of six full adders, 325 ps of logic behind a budget
of 356 ps. Placed at the ports it still lost 70 ps to its early clock, and two clock buffers moved that time to the
input path, where chunk_in_ready, the only path that it launches beyond itself, kept over 100 ps.

Sign-off's clock check holds every port register within 40 ps of its clock's mean arrival, which bounds the useful
skew on the credit register and on the occupancy counter: one tree level earlier and one clock buffer later. The credit
register's hold then came out 0.7 ps short at sign-off, and a named buffer of the grade's top (``eco_hold_cells``),
inserted ahead of the routed repair and held against it, closed it.

The layout of 01:30 is kept: setup +9.7 ps at sign-off on credit[6] into write_pointer[6], hold +2.6 ps on the credit
register's input. Both are under the grade's margins of 15 and 5 ps and are listed in signoff/pending. Sign-off gives the
setup path 63.2 ps of clock reconvergence credit, and the flow reads it at +11 ps or more, so a routed repair aimed at
+20 ps left it as it was. The synthesis-only input delays of 23:32 stay in the grade's synthesis constraints, because
every later layout was built with them. They did not change the adder.
