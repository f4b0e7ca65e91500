AXI reset of the register slave
===============================

The register slave reset its two response registers only from the synchronized axi_rst_n, so a waiting response kept
s_axi_bvalid or s_axi_rvalid high at the assertion of the reset and at the first two axi edges at which the reset was
seen low, and a transaction taken at the edge before the reset raised its valid inside the reset. AXI asks a slave to
drive both low during reset. Each valid is now its register masked by the axi_rst_n pin (commit e46624a), and every
top was built again. This record covers the test, the layouts and the problems that the new layouts showed. The
sign-off of the result is the record "Release 3.2 sign-off".

Test
----

``tests/axi_reset_tb.sv`` drives the case at the top's ports in the four-state simulator: after power-up it writes
CHECKER and CTRL and waits for STATUS.apply_pending to clear, then holds a response with its ready low for 20 axi
cycles and drops axi_rst_n between two edges for 14 cycles, for a CTRL write, reads of CHECKER and KEPT_0, a write to
ERROR, and a CTRL write and a CHECKER read taken at the edge before the reset. On the sources before the change, in
func mode:

::

    case write CTRL, response held: s_axi_bvalid 1 at the assertion, then 1 1 0 0 0 after edges 1 to 5
    case read CHECKER, response held: s_axi_rvalid 1 at the assertion, then 1 1 0 0 0 after edges 1 to 5
    case read KEPT_0, response held: s_axi_rvalid 1 at the assertion, then 1 1 0 0 0 after edges 1 to 5
    case write ERROR, response held: s_axi_bvalid 1 at the assertion, then 1 1 0 0 0 after edges 1 to 5
    case write CTRL taken at the edge before the reset: s_axi_bvalid 0 at the assertion, then 1 1 0 0 0 after edges 1 to 5
    case read CHECKER taken at the edge before the reset: s_axi_rvalid 0 at the assertion, then 1 1 0 0 0 after edges 1 to 5
    AXI RESET FAIL 6 cases in the functional mode, 16 failures

In the test mode the four held responses read 1 at the assertion and 0 from the first edge (4 failures). With the
mask every case reads 0 at the assertion, after each edge, at the release and at the 12 edges after it, in both modes
and on rtl/ and the sources of releases 1.2, 2.1 and 2.2 (``make axi-reset``, 8 runs). ``make axi-reset-fault``
removes the mask from a copy of rtl/ and passes only on a valid seen high in a reset. Sign-off's bench check passed on
hzf_top's sources with the mask (21 items) and its mutants check kept its draw: 27 of 30 and 19 of 20 caught, the
same four survivors as before.

Layouts
-------

The partitions' sources did not change, and their layouts came out byte for byte as before (hzf_part_1250's DEF
sha256 1c092cbf, as in the record "Hold cells of the grade's partition"). Every top was built again from its sources
with the mask. Four problems showed on the way, each fixed before the run of record.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Level
     - Seen
     - Fix
   * - hzf_top, hzf_top_eco
     - The pin placer placed release 1.1's pins anew for the changed netlist: the pin script that make writes from
       release 1.2's DEF differed from the committed one in 506 lines, and grade-pins-check failed.
     - The top's floorplan reads the committed pin script, as the grade's does (a449f68). Release 1.2's pins are as
       released, and grade-pins-check passes.
   * - hzf_top_compact
     - The hold trim stopped: "hold is 3.9314708709716797 ps after the trim, against 3.9321422576904292 ps before".
       The trim had changed no cell on that path; the routed extraction after its incremental route moved it.
     - The check after the trim allows 0.05 ps on hold, as it did on setup (2f9269c). The trim removed 5 delay
       cells and stepped 210 down on 37 inputs.
   * - hzf_top_1250_eco
     - The metal-only change names release 2.1's nets (net3265, _04150_ and others), which the rebuilt release 2.1
       renumbers. Release 2.2's top laid out anew from its sources in release 2.1's die overflowed more at the global
       route (235 against 70 after the repair) and read -127.7 ps at func SS after the routed repair, on the release
       count from u_output.gather_hidden into u_intake.occupancy, against +26.7 ps for release 2.1's layout.
     - Release 2.2's top is a functional ECO on release 2.1's routed top, with release 1.2's ECO stage (3291b7c).
       The metal-only change's rules and scripts are kept in eco/metal_change/, as they ran up to commit 0a4bc08.
   * - hzf_top_1250_eco
     - The ECO's cone comparison stopped on a clock gate taken as a new register's sibling (no D pin). Then
       sign-off's equivalence failed: "1 of 1919 registers' next states differ from the synthesised netlist:
       u_axi.s_axi_rdata[11]". Bit 11 is a constant 1 on the STATUS decode, which random patterns over the read
       address did not reach, so the ECO had left it as release 2.1's.
     - Siblings are flops only, and the ECO names s_axi_rdata[11]'s pin as changed (e0d0188). The patch is 57
       cells (4 flops, 53 gates, 2 rewired pins); equivalence passes (6 of 6 items).
   * - hzf_top_1250_eco
     - The final stage of the first ECO read the 6_recover database that the laid-out attempt had left, because the
       grade's route settings name it as the final stage's start, and reported that attempt's -127.9 ps.
     - The ECO's settings start the final stage from the ECO's database (finish_start 6_eco), and the folder was
       emptied before the next run.

The ECO's run on release 2.1's rebuilt top:

::

    eco cones: 4 new registers, 2 changed pins of the start's cells, 53 gates in their cones, 44 leaf nets
    eco: patch routed, setup 2.1 ps, hold 5.0 ps
    eco: round 3, setup 8.2 ps, hold 5.8 ps
    eco: 0 router markers and 0 antenna violations left
    eco frozen: 4 new registers and 20 removed cells excepted

The record holds 108 cells added, 20 removed and 179 nets routed again, within the ECO's bounds of 114, 127 and 230.
Top chains 0 and 3 gain three flops and one (331 and 310).

Release 1.2's top on the rebuilt release 1.1: the die bypass patch is 267 cells (7 flops, 257 gates, 3 port buffers),
with 348 added, 59 removed and 546 nets routed again, within the bounds of 560, 387 and 900. Its worst setup at
sign-off is now the credit port into u_output.credit_pulse (+12.6 ps at func SS, limit 0), through six buffers and a
hold cell between the pin and the register, where release 1.2's first layout read +44.6 ps on link3_valid as its
worst. Why the register stands that far from its pin was not traced.
