Top link port registers and shift edges
=======================================

Runs of 2026-12-23 04:22 to 05:10 UTC, the top from synthesis to GDS on the RTL with link port registers, each followed
by ``signoff run --only slack,clocks`` on the routed top, and the project's stagger and flat timing scripts.

With a register stage on every link at the top, the link ports are timed from the port registers and link_ready no
longer misses its budget. The first build showed four other faults, each found in the reports and fixed in turn.

* The clock muxes are built from OA222 cells, which take the scan clock on two pins. The shift delay went on one of
  them, so each flop's early arrival came through the short pin and its late one through the delay (239 ps against
  1179 ps at one link port register). The stagger script read 430.6 ps, shift hold missed by 552 ps and the port
  registers' skew by 50 ps. The delay now goes ahead of both pins.

* Repairs in the route stage rebuffered the scan clock's branches after the clock tree stage had balanced them, and a
  link port register arrived 140 ps after the mean. The balanced branches are now kept from repair.

* At the top the chains could end on link port registers, and the scan hops between their chain pieces and the core
  and AXI flops were timed as same-clock paths in func mode (hold -174 ps through lockup latches). The chains now start
  and end on the group's core clock, and the hops out of the link pieces are bounded like the other crossings.

* In the test modes the functional ports' minimum delays were not in the flow's SDC, so hold at link3_ready in shift
  was never repaired (-10 ps). The flow SDC now carries them.

The last misses were 4 ps at scan_in[35] and, with more setup margin in the route stage, 99 ps at the output queue's
count. Both came from detailed routing and extraction after repair on the global routes. A new ECO stage repairs on the
routed layout's extracted wires and routes only the changed nets again::

    eco: routed, setup -26.0 ps, hold -23.6 ps
    eco: round 1, setup 2.0 ps, hold 10.1 ps
    eco: round 2, setup 14.3 ps, hold 10.1 ps
    eco: 0 router markers and 0 antenna violations left

.. list-table::
   :header-rows: 1

   * - top, sign-off slack and clocks
     - setup
     - hold
     - clocks
     - stagger SS / FF
     - flat setup SS
   * - first full pass
     - -136.7 ps (link_ready)
     - +3.7 ps
     - pass
     - 925.4 / 1093.7 ps
     - -243.2 ps
   * - port registers, shift delay on one OA222 pin
     - -428.9 ps
     - -551.8 ps
     - fail, port skew
     - 430.6 / 790.5 ps
     -
   * - delay on both pins, chains ended on core clock
     - -14.4 ps
     - -173.9 ps
     - pass
     - 1057.5 / 1140.9 ps
     -
   * - scan hops bounded, balanced branches kept
     - +12.7 ps
     - -101.4 ps
     - fail, port skew
     -
     -
   * - test-mode port hold in the flow SDC
     - -4.1 ps
     - +22.5 ps
     - pass
     -
     -
   * - ECO stage
     - +19.3 ps
     - +22.5 ps
     - pass
     - 1014.7 / 1085.8 ps
     - +18.8 ps

The stagger margin at SS is 14.7 ps. The shift balance centres each mux's flops on the latest mux's, and what is left
is the spread inside the core trees, where group B's east-strip registers run up to 150 ps after its partitions'
flops. The early sign-off run on the top's placed DEF stopped in the timer (openroad exited with -11 in
findRegClkPins) with the partition's abstract views, so CI keeps running the top's early sign-off on its synthesized
netlist.
