Release 1.2 ECO of the top
==========================

Release 1.2 adds CTRL[7:4] (die_bypass) to the top, made as an ECO on release 1.1's routed and filled top. The RTL
change (eco/die_bypass.patch) and the bench change (eco/bench.patch) are applied to copies in build/eco/src, and the
patched top is synthesized as 1.1's top was, against the same partition view (5,513 cells, 1,889 registers, 7 more than
1.1). flow/eco_cones.py then compares the two synthesized netlists. It simulates the fan-in of every register input,
block pin and output over 4,096 random patterns whose bias changes from block to block, so that wide and-or cones see
both values, and takes as changed what differs in value or in the registers and ports that it reads. Found: the 7 new
registers (die_bypass[3:0] and write_data_low[7:5]) and 8 rewired pins of 1.1's registers (s_axi_rdata[7:4]/D and
request_valid[3:0]/D). A structural comparison had marked 539 end points, because synthesis restructured logic that the
patch does not change.

The patch's cells
-----------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - scan flops SDFHx1 (RVT), chain 33 ahead of their siblings
     - 7
   * - gates of the 8 rewired pins' cones and the new registers' cones (206 RVT, 53 LVT, 11 SLVT; mostly INV, AO32,
       AO21, AND2, OR2, OA331 and AND4)
     - 270
   * - port buffers BUFx2 for s_axi_wdata[7:5], which 1.1 left unread
     - 3
   * - repair and hold cells added on the patch's nets
     - 51

The patch's cones duplicate the decode logic ahead of the four test requests, since the ECO copies each changed
register's whole cone and keeps 1.1's cones for every unchanged register. 62 gates of 1.1 were left without a load and
removed.

Attempts
--------

Each attempt ran the ECO stage on the same routed start (release 1.1's top, 6_final.odb) in a scratch build, with 8
threads.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Change
     - Result
   * - 19:08
     - first run of the stage
     - stopped at the patch: ODB-0373, a port net (s_axi_wdata[5]) is held as dont_touch by the flow. Nets are now
       freed for each connection alone and held again after it.
   * - 19:10
     - nets freed for the connection
     - stopped in the sweep of dead gates: a net queued twice was read after it had been destroyed. The sweep now
       queues net names and looks each up again.
   * - 19:11
     - the sweep by name; repair on global-route estimates with start cells held but start nets free
     - completed, but the repair reached 1.1's logic: repair_design put 291 buffers on 267 start nets, and hold repair
       added three hold cells on the start path route_out_credit into u_output.credit_pulse, which then missed setup
       in the flow's view (-20.7 ps). Rejected.
   * - 19:13
     - repair only on extracted wires, with start cells and every start net held except the patch's own
     - flow: setup -278.0 ps and hold -69.4 ps once the unsized cones were routed, +21.9 / +3.3 ps after one round.
       Sign-off (slack, clocks, electrical): setup +39.4 ps at func SS, below 1.1's +44.6 ps on the new request cone,
       and port_buffers failed on s_axi_wdata[7:5], which now reach logic without a port buffer.
   * - 19:23
     - a port buffer for each newly read input; the ECO's repair aims at +30 ps in the flow's view, three rounds
     - flow +27.0 / +3.8 ps (1.1's own worst path again). Sign-off setup +44.6 ps, hold +13.9 ps; frozen passed with
       the exceptions; equiv, rtl, structure, DRC (3 of 3) and LVS passed. Parasitics failed on 23 nets and power and
       IR could not read the parasitics, because the new flops were named with plain brackets, which the DEF gives as
       bus bits.
   * - 19:57
     - new registers named with escaped brackets, as the start's registers are stored
     - frozen, parasitics, electrical, slack, equiv, power and IR pass. This is the stage as committed.

The stage as committed
----------------------

The stage reads 1.1's 6_final.odb, removes the fill, applies the patch, sweeps the gates left without a load from the
rewired pins backwards, and stitches each new flop into its sibling's chain just ahead of it. It places the new cells at
the mean of the cells that they connect to and legalizes them with every start cell LOCKED and dont_touch. Then it
routes the changed nets globally and in detail, extracts, and repairs in rounds on the extracted wires with every start
cell and every start net held, except the nets that the patch created or rewired. Clock and scan enable nets that gain a
pin are routed again but not repaired. The fill and the final views come from the flow's own finish stage, and the GDS
from the flow's merge. On 8 threads the stage takes about 2 minutes and its fill and views another minute.

ECO stage log (run "Release 1.2 sign-off")::

    eco: 280 cells added by the patch, 8 pins of 1.1's cells moved to new cones
    eco: 62 cells of 1.1 left without a load and removed
    eco: chain 33 holds 331 flops
    eco: patch routed, setup -277.7 ps, hold -47.3 ps
    eco: round 1, setup 27.0 ps, hold 3.3 ps
    eco: round 2, setup 27.0 ps, hold 3.2 ps
    eco: round 3, setup 27.0 ps, hold 3.8 ps
    eco: 0 router markers and 0 antenna violations left

The flow's +27.0 ps after repair is 1.1's own worst path again (link3_valid into u_link_port3.part_data[32]), so the
repair rounds stop improving it. The rounds stop at three, and the hold figure of the flow's view stands just above 0
as in 1.1.

Frozen figures
--------------

Sign-off's frozen check against 1.1's routed DEF, with ports, pins, pin order, outline, placement and clock tree kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound, set from the patch before the run
   * - cells added
     - 331
     - 560
   * - cells removed
     - 62
     - 387
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 631
     - 900

The exceptions are the 7 new flops under clock_tree (each joins the clock leaf of its sibling) and the 62 removed gates
under placement. No clock cell was added or changed.

Worst paths through the new logic
---------------------------------

From the stage's report on its extracted wires (flow's view, which reads setup about 18 ps and hold about 10 ps
worse than sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
   * - setup, SS
     - u_intake.input_chunk[2] into u_intake.request_valid[1] (the request cone with the bypass term)
     - +43.6 ps
   * - setup, SS
     - u_part3's status outputs into u_axi.s_axi_rdata[7]
     - +156.9 ps
   * - hold, FF
     - s_axi_wdata[5] into u_axi.write_data_low[5]
     - +11.5 ps
   * - hold, FF
     - scan hop u_axi.write_data_low[6] into write_data_low[7]
     - +20.3 ps

Before and after
----------------

Both from clean builds: 1.1 from the run "Release 1.1 sign-off", 1.2 from the run "Release 1.2 sign-off".

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - 1.1
     - 1.2 (ECO'd top)
   * - sign-off setup, func SS / FF
     - +44.6 / +240.5 ps
     - +44.6 / +240.8 ps
   * - sign-off setup, shift and capture SS / FF
     - +410.9 / +749.2 ps
     - +410.3 / +749.3 ps
   * - sign-off hold, every mode, SS / FF
     - +38.5 / +13.9 ps
     - +44.2 / +13.9 ps
   * - flat hold between registers, func FF / shift FF
     - +11.2 / +13.0 ps (1.1 printed +3.0 for shift, a port path)
     - +11.2 / +13.0 ps
   * - stagger, SS / FF
     - 1082.0 / 1139.4 ps
     - 1082.2 / 1138.9 ps
   * - power at the workload (sign-off, TT)
     - 171.8 mW
     - 171.8 mW (171.825 against 171.759)
   * - IR at 1.25 x peak, func / shift, VDD (estimate)
     - 1.018% / 0.457%
     - 1.020% / 0.464%
   * - SLVT share
     - 9.0%
     - 8.9%
   * - placed cells, hold cells
     - 10,447, 1,124
     - 10,716, 1,127
   * - top scan chains
     - 3 x 324 to 325 (A), 3 x 302 to 303 (B)
     - 324, 331, 325 (A), 3 x 302 to 303 (B)

What was not checked: the bench's probe at the partitions' req_valid runs only in the project's own bench build
(make bench-eco, outside CI and outside make signoff), because sign-off's bench may not reach inside the design. It was
run by hand on the patched sources and passed, and it failed on the unpatched RTL. The IR script's workload comes from
the released RTL's power bench, so the seven new flops carry no activity there; the bypass is off in the workload.
