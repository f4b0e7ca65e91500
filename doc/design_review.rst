Windowren-HZF design review
===========================

The design plan was reviewed before any design work, against the requirements and the plan alone. Every finding was
shown with a failing case worked through the plan, and the plan was changed before the specification was written. The
table keeps each finding with the fix now in the specification and the test or run that covers it. A later change to the
architecture is reviewed in the same way and added here.

Findings R12 to R14 come from a second review of the plan, R15 from the first whole sign-off run of the top, and R16 to
R18 from the review of the changes that these four brought. R19 to R29 come from the review of the top's clock
distribution of release 1.1 (specification, section Clock distribution at the top), which worked a port register at
each edge, a partition's clock pins, each stagger group in shift and capture, and the crossings through it, from the
requirements and the specification's clock and floorplan sections alone. R30 to R33 come from the review of the
die bypass of release 1.2 (CTRL.die_bypass), made before its RTL patch was written, which worked writes around a
chunk's decode cycle, byte strobes, resets, the routing rules and the counters from the requirements and the changed
sections alone (ports and registers, Routed chunk format, Registers and the partition ports, and the specification's
Depth tests and Pipeline). R34 to R40 come from the review of the 1.25 GHz speed grade's budgets, made from the
requirements and the specification's section Speed grade at 1.25 GHz alone, before the grade's first layout was
judged, and G1 to g7 are the cases of the grade's plan, each with the run that covers it. M1 to m8 come from the
review of the grade's margins for release 2.1, made from the requirements, the plan's section on those margins, the
top's RTL that the release changes and release 2.0's layout and sign-off records. E1 to e8 come from the review of
release 2.2's metal-only change of the grade's top (specification, section Release 2.2: STATUS idle). C1 to c4 come
from a review of the compact derivative's plan (specification, section Compact derivative), made from the requirements
and that section, which recomputed the outline, the macro row's fit, the pin counts per edge, the bump array and the IR
shares, and confirmed the 7,988 um2 core, the 113.4 x 74.0 um partition, the 279.1 x 175.0 um top, the 19.1 um bands
and the partition's 93 and 52 edge pins. Bench runs are named by their ``test=`` argument, and runs by their record's
title.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 12-bit region entry rounded up as ceil(z/8) needs 4096 for zmax 32767. Saturated at 4095 it stands for 32760, so
       right after a clear a far-plane chunk (z_near 32767) over four regions is hidden on every die and dropped.
     - serious
     - The entry keeps bits 14 to 3 of the far bound and hides only when the top 12 bits of z_near are strictly beyond
       it. The far entries 4095 and 0 never hide.
     - test=footprints, far-plane chunks over the region test right after a clear, in both depth directions
   * - R2
     - Core reset sets the epoch to 0 while the macros keep words of epoch 1. The first clear moves the epoch to 1, and
       an unswept word of the old frame hides a chunk on an empty depth buffer. After power-up a quarter of the words
       match at random and X reaches route_out_valid in four-state simulation.
     - serious
     - Store-valid is set only when the sweep of the first clear after a core reset, link reset or invalidation ends,
       and is sampled per request at the read address stage.
     - test=clears and test=resets, core reset after one epoch then a clear with chunks during the sweep. Gate-level
       bench runs from random starts. The four-state reset check.
   * - R3
     - A chunk reads the word that a sweep or a tile update writes in the same cycle. The macro does not define the
       result, so new epoch bits with random bounds could hide the chunk.
     - serious
     - Each macro's registered read and write addresses are compared and the word's lanes read as far on a match. The
       macro model returns X for such a read so that a miss shows in simulation.
     - test=clears, directed collisions with sweep writes and with tile updates
   * - R4
     - Updates waited behind a 128-cycle sweep, so the 16-entry FIFO filled and linkN_ready stayed low for about 98 link
       cycles at every clear. The update rate could not reach 100% with clears in the workload.
     - serious
     - Updates keep priority at each macro's write port and each macro's sweep advances in its free cycles. A sweep
       write over a fresh update returns that tile to far.
     - test=clears, and test=workload for the update rate over a window that contains clears
   * - R5
     - A chunk with a 3 x 1 region footprint fits neither test and is always kept.
     - minor
     - The region test covers every footprint of at most four regions, served by four read ports.
     - test=footprints, 1 x 3, 1 x 4, 3 x 1 and 4 x 1 footprints with hidden and visible regions
   * - R6
     - Group B launches and samples on the falling edge, so with 40% port delays against the rising edge its scan ports
       have about 250 ps, and scan_en to a far group-B partition needs about 440 ps against 185 ps.
     - serious
     - Group-B scan ports are timed against the falling edge and the tester drives and strobes them half a period later.
       scan_en is registered at the west end by one non-scan flop per group on that group's edge.
     - Sign-off timing in shift and capture modes at SS and FF. The project's scan shift simulation of every chain.
   * - R7
     - With alternating bumps each rail's bump serves about 5,000 um2 at over 2.5 W/mm2, which a sparse grid puts at 4%
       to 6% drop in the top alone against 1.6% planned. Counting 3.5 mW in sign-off on top of the macros' Liberty power
       would count the macros twice.
     - serious
     - The split is 0.6% partition and 2.4% top at 1.25 times peak (0.48% and 1.92% at workload power). The M8 and M9
       straps are sized by calculation and each bump is fed as a pad-sized set of points. Sign-off adds no macro power,
       the project's IR analysis counts 3.5 mW per macro, and each macro's write clock is gated when idle.
     - The early grid-only IR run. Sign-off ir at both levels. The project's IR script at 1.25 times peak in func and
       shift.
   * - R8
     - The plan's sums, (2,400 + 2,247) / 0.54 = 8,606 um2, exceed a 114 x 74 um outline (8,436 um2). Every macro input
       also needs 50 ps of hold against about 32 ps of clock-to-output at FF, which takes 2 to 5 buffers on each of
       1,152 inputs.
     - serious
     - The outline is 118 x 76 um with hold buffers counted and is recomputed from the first synthesis. The macros'
       clock pins are balanced about 40 ps early.
     - The project's floorplan check of placed utilization at 54%, and the hold-buffer count in the placement run
       record.
   * - R9
     - Two upright queue macros side by side leave 5 um for both pin edges in a 22 um east strip.
     - minor
     - The macros are stacked one above the other, facing one 8 um channel in a 26 um strip.
     - The top floorplan and the project's floorplan check.
   * - R10
     - A core reset alone sets the credit counter to 0 while the router, not reset, never returns its credits, so the
       queue fills and intake stops for good.
     - serious
     - The output route_out_up is low while the output side is in reset, and the router announces its free buffers when
       it rises. The router must not be reset alone while route_out_up is high.
     - test=resets, core reset alone in mid-traffic with a router model that keeps its state
   * - R11
     - A core reset alone returns the core's applied copy of CHECKER to its default while the register keeps the
       programmed map, so chunks go to the wrong dies with no visible sign.
     - serious
     - The applied copy loads from the registers while core reset is asserted, and any later difference starts the
       drain and apply.
     - test=resets, core reset alone with a non-default map, then routing and updates checked
   * - R12
     - Forward depth. Die 0's tiles in a region hold zmax 100 from frame N. The front end issues a clear and then a
       chunk of frame N+1 in that region with z_near 5000. The clear reaches the filter separately, over die 0's link
       and FIFO, and nothing orders it against the chunk. Until it is applied the stored epoch still matches, so the
       chunk is tested 7 cycles after intake against frame N's bounds and die 0 is removed. A clear that has arrived
       but waits for an earlier sweep leaves the old bounds in use in the same way. The argument that a stale bound is
       only ever too far holds within one epoch, not across a clear.
     - serious
     - Every chunk carries the number of the last clear (chunk bits 68:61) and every clear message the same number.
       A partition removes a die only when the chunk's number equals the die's applied one. Numbers are 8 bits, and
       chunks and a die's applied clear must never be 256 clears apart.
     - test=clears, chunks of the new frame before the clear is applied and while it waits behind a sweep, chunks of
       the old frame after it, and the wrap from 255 to 0
   * - R13
     - scan_clk rises at 0 and 2.5 ns and falls at 1.25 and 3.75 ns. scan_en falls at the port within 1.0 ns of the
       rise at 0. Group A's scan-enable flop samples it at 2.5 ns, so group A still shifts at 2.5 ns. Group B's flop
       sampled the port at 1.25 ns, so group B's last shift was at 1.25 ns, while its final bit is driven for the
       falling edge at 3.75 ns. Every group-B chain was loaded one bit short. Timing passes, and so does a shift
       simulation that holds scan_en high.
     - serious
     - Group B's scan-enable flop samples the output of group A's on the falling edge, so group B's shift window
       follows group A's by half a period, as its scan data do.
     - test=scan, both groups' scan enables against the port in several windows. The project's scan shift simulation,
       which lowers scan_en as the tester does and failed on every group-B chain of the earlier netlist.
   * - R14
     - CHECKER holds block_shift 1 with the identity map, and its reset value is block_shift 0. axi_rst_n alone is
       pulsed in mid-traffic. After the apply, a chunk inside region (1, 0) has phase 1 and goes only to die 1, while
       its owner under the dies' real checkerboard is die 0. Turning the filter off does not help, because the route
       mask comes from ownership. A reference model written from the plan misrouted in the same way.
     - serious
     - STATUS.checker_written is 0 after an AXI reset and is set by an accepted CHECKER write. Until the core has
       applied it, every chunk goes to all four dies without a test, and no link error bit is set.
     - test=resets, AXI reset alone in mid-traffic with a non-default map, then a refused and an accepted CHECKER
       write
   * - R15
     - The top had no register on a link clock, so its link port budgets counted from the ideal clock edge, while every
       register of that clock lay about 270 ps later inside a partition. link_ready left the partition's tree and
       output logic about 450 ps after the partition's pin and missed the 525 ps left by its 450 ps budget. The flat
       timing, which counts from the registers' mean, failed on the link inputs by the same offset.
     - serious
     - Each link gets a register stage at the top beside its ports, clocked level with the partition's link flops, and
       the partition gives a look-ahead ready that counts the message in the port register and one more.
     - Sign-off output setup in func mode at SS. The project's flat timing. test=workload for the update rate and
       the link tests of test=clears and test=resets.
   * - R16
     - The first form of the look-ahead ready took the next state of the link-side reset from the first flop of the
       reset synchronizer. A reset edge inside that flop's aperture could leave linkN_ready high for one cycle of
       link-side reset, and a message taken then is lost.
     - serious
     - The link side of the FIFO is reset from a register behind both synchronizers, and the look-ahead uses the
       synchronizers' outputs. The core reset needs one link cycle more, and the minimum lengths are 18 core and 9
       axi cycles.
     - test=resets at the new minimum lengths
   * - R17
     - Clocked from the link clock mux, the port registers would run about 270 ps ahead of the partition's link flops.
       The path into the FIFO then misses hold by about 220 ps on every link input, and the registers widen the
       spread of the shift edges.
     - serious
     - The clock tree stage hangs each partition's link clock pin after the port registers' tree and balances the two
       at the partition's flops, from the partition's own tree latency.
     - Sign-off hold in every mode. The project's stagger and flat timing scripts.
   * - R18
     - The new port registers had no stagger group and no scan chain. The shift mode's constant on the scan_en port no
       longer reached the chain flops behind the two scan-enable registers. The counterexample tests could pass on the
       clear number alone if their chunks carried no number. The req_valid rule ignored unknown ownership.
     - minor
     - Links 0 and 2 join group A and links 1 and 3 group B by their clock mux. The shift constraints set the constant
       on the scan-enable registers' outputs. Each counterexample test gives its chunks the number of the clear that
       it expects to be applied. req_valid also needs known ownership.
     - The project's scan check and scan shift simulation. Sign-off timing in shift. test=counterexamples.
   * - R19
     - The section gave no insertion or skew figure, so the 1.0 ns separation and the hold claims at FF had nothing
       behind them.
     - minor
     - The section's table gives every tree's insertion and skew in func and shift at SS and FF, from the project's
       clock tree script.
     - scripts/clock_trees and the stagger script in the run "Release 1.1 sign-off".
   * - R20
     - The allowed difference of the groups' mean insertion (250 ps) could pass means 200 ps apart while the trees'
       spread and the tester's duty cycle use the same 250 ps.
     - minor
     - None needed: the separation is judged from the earliest and latest derated arrivals at every chain flop, not from
       the means. The integration notes derive the allowed duty cycle of scan_clk from the two measured gaps.
     - The stagger script at SS and FF. The integration notes, section Scan.
   * - R21
     - A group-B scan output launched at the falling edge seemed to leave 250 ps for the tester if the block's insertion
       counts against the 1000 ps budget.
     - minor
     - None needed: the test budgets count from the scan clock's mean arrival at the top's registers, for each edge,
       like the functional ones. The section now says so.
     - Sign-off setup and hold in shift and capture at SS and FF. The scan shift simulation of every chain.
   * - R22
     - The hand-off must give the block's clock latency to the chip, since every budget counts from the mean arrival and
       the chip's tree must be balanced to it.
     - minor
     - The hand-off Liberty of each corner gives each clock pin's insertion as its minimum and maximum clock tree paths.
       The integration notes give the figures.
     - make handoff. The integration notes, sections Ports and budgets and Hand-off views.
   * - R23
     - axi_clk and core_clk enter on different edges and share no path in the block, and their trees are balanced at SS
       only, by cells on the short AXI tree.
     - moderate
     - None needed beyond the chip's alignment of the two edges at the pins (integration notes). The trees' means at FF
       lie within a few ps of each other.
     - Sign-off setup and hold between the two clocks at SS and FF. scripts/clock_trees at FF.
   * - R24
     - Paths from group A to group B registers in func share only the core_clk port buffer, so each carries the derates
       of two whole trees, about 40 ps at SS.
     - moderate
     - Left as it is: both groups need their own mux, because their test clocks differ. The paths are timed as ordinary
       same-clock paths, and the hold repair covers them.
     - Sign-off setup at SS and hold at FF in func. Flat timing across the hierarchy. Listed in the release notes.
   * - R25
     - The partition's Liberty gives a range of clock tree paths that includes its macros' leading clock pins, and a
       view written from an older layout would hide the skew.
     - moderate
     - The views are written from the partition's routed layout in the same build, one corner a session, and the top's
       tree builder reads them. The link side uses the mean latency that the same stage writes.
     - Flat timing across the hierarchy in func and shift at SS and FF, on both levels' routed netlists.
   * - R26
     - In the test modes a partition's core and link clock pins carry scan_clk over different branches, about 67 ps
       apart at SS, so the FIFO crossings and the scan hops between the two domains are same-clock paths with that skew.
     - serious
     - Covered since release 1.0: the partition's flow gives these captures 120 ps (into the link domain) and 60 ps
       (into the core domain) of extra hold uncertainty, and flat timing judges them with both trees.
     - Flat timing in shift at SS and FF. The partition's sign-off in shift and capture.
   * - R27
     - It was not clear where the link resets are synchronized, since the link trees reach only the edge bands.
     - minor
     - None needed: each link reset passes its synchronizers inside its partition, on the partition's link and core
       clocks.
     - Sign-off crossings at both levels. test=resets.
   * - R28
     - The queue macros' 40 ps clock advance and 14 ps of hold mix corners, and rest on a typical-only view.
     - minor
     - None needed: the clock tree stage reports each macro clock pin's arrival against its registers at SS and FF, and
       the macro paths are listed as estimates.
     - Sign-off hold at FF in func and shift. The release notes, which list the macro paths as estimates.
   * - R29
     - The corner at which the shift balance is sized is not named, and its BUFx2 chains drift against the wire-heavy
       trees between SS and FF.
     - minor
     - The balance is sized at SS and trimmed on the extracted wires by the ECO stage. The section now names the corner.
     - The stagger script at SS and FF.
   * - R30
     - The routing rules were said to decide in the order given, and that order put the disabled filter ahead of unknown
       ownership. After an AXI reset and its apply (filter_enable 0, checker_written 0) a chunk in die 0's region (0, 0)
       would leave with route mask 0001, where the Resets section gives 1111.
     - moderate
     - The rules stand once, as a numbered list: reversed bounds, unknown ownership, disabled filter, die_bypass, then
       the tests.
     - The ECO bench's bypass cases after an AXI reset, with filter_enable 0 and 1 and die_bypass 0000 and 1111.
   * - R31
     - The condition under which the top raises ``req_valid`` did not name die_bypass, so the partition ports section
       still asked for a request that the Registers section says is never sent.
     - moderate
     - The condition now includes the die's bit of CTRL.die_bypass, read at decode.
     - The ECO bench's assertion at each partition's req_valid that no request goes to a bypassed die.
   * - R32
     - "While die d is bypassed, die d is never removed" contradicted the exact cycle. A chunk taken one core cycle
       before the write's load edge W is filtered under the old bits and can be dropped and counted in DROPPED_0 while
       CTRL already reads the new value.
     - minor
     - The bullet is worded for the chunks taken at W or later, and says what happens to the earlier ones.
     - The ECO bench's timing case, with chunks taken at W - 2, W - 1, W and W + 1.
   * - R33
     - The text did not say whether the four new flops are scanned, which chain and group they join, or that the scan
       checks run on the ECO's netlist.
     - moderate
     - The specification's Scan section names them (with the three write data bits behind them) as scan flops of a
       group A top chain, and make signoff runs the chain check and the scan shift simulation on the ECO'd netlist.
     - scripts/check_scan and scripts/scan_shift_sim on the ECO'd top (run "Release 1.2 sign-off").
   * - R34
     - route_out_credit has 356 ps at 800 ps and used 398.3 ps in release 1.2 (-42.3 ps), 231.4 ps of it in five hold
       cells (91.6 ps at FF) that left 17.9 ps of hold slack in shift at FF. The section repairs hold to need but leaves
       up to 12 ps of that slack. With 6 ps left, 11.9 ps of hold delay goes, worth 11.9 x 2.53 = 30 ps at SS, and setup
       ends at -12 ps. With 11.9 ps left it ends at -27 ps, and even the whole surplus gives only +2.9 ps. A Vt swap of
       the input buffer and gate (68 ps at SS) cannot make up the rest, because each picosecond that it saves at FF must
       be put back as hold delay at 2.5 ps of SS.
     - serious
     - Not taken as proposed, because the grade keeps release 1.2's test interface, in which route_out_credit is a
       group B input that the tester changes on the scan clock's fall. The layout takes the credit register's clock
       three levels up its tree instead (``early_registers`` of the grade's top), about 85 ps earlier at SS and 47 ps at
       FF. Each picosecond of hold gained at FF saves about 2.5 ps of hold delay at SS, so the path needs fewer delay
       cells than the earlier capture costs, and its hold is repaired to need on the routed wires.
     - Sign-off's setup at func SS and hold in func, shift and capture at FF on hzf_top_1250 at
       u_output.credit_pulse, and scripts/hold_buffers on the grade's top (run "Release 2.0 sign-off").
   * - R35
     - For a partition output the section counts the 25 ps of setup uncertainty in neither use. The inside use runs from
       the mean to the pin, and the outside use of scan_out is the top's 320 ps budget plus 223.6 ps of wire. Timed
       alone, hzf_part_1250 takes the outside budget as output delay and subtracts the clock's 25 ps, so sts_sweep_busy
       of u_part2 needs 211.8 + 585 + 25 = 821.8 ps (-21.8 ps where the table gives +3.2 ps) and scan_out
       262.7 + 540 + 25 = 827.7 ps (-27.7 ps). In the flat timing scan_out takes 262.7 + 223.6 + 320 + 25 = 831.3 ps, a
       path that the cycle budget table leaves out.
     - serious
     - The partition's sign-off times its outputs against its budgets with the clock's 25 ps of uncertainty, and the
       grade's budgets leave the partition the share that it closes against (Partition interface budgets: release
       1.2's scaled with the period, rsp_hidden and sts_* 495 ps outside and scan_out 504 ps). The top is timed against
       the partition's views, so the top's side of each interface, scan_out included, is judged by the top's sign-off
       and by the project's flat timing, not by the budget. The top's scan ports keep 40% of the core period.
     - Sign-off's setup at func SS on hzf_part_1250 at rsp_hidden, sts_* and scan_out, the sdc check of the partition's
       output delays, and the project's flat timing at 800 ps (run "Release 2.0 sign-off").
   * - R36
     - The cycle budget table gives the interface budget as the means that closes the core reset (-5.3 ps) and cfg_*
       (+0.4 ps). A budget only divides the 800 ps between the levels. The core reset uses 378.5 + 426.8 = 805.3 ps
       however it is divided, and cfg_*, at 799.8 ps, fails as soon as sign-off gives the 13 ps less that the section
       allows for.
     - minor
     - Both rows name the layout's means: sizing and placement of the reset's fan-out at both levels, and sizing of the
       top's cfg wire to the east partitions. The summary below the table names the applied configuration's path.
     - The project's flat timing at 800 ps and sign-off's setup slack on both grade levels at the core_rst_n and cfg_*
       pins.
   * - R37
     - The grade runs the RTL of release 1.2 yet lets a pipeline register be added where a cone does not close. A
       register in the partition's edge-3 cone (-15.9 ps) makes rsp_hidden one cycle later, while the descriptor delay
       line at the top still brings the route mask to edge 8. Edge 9 then joins chunk n's route mask with chunk n-1's
       verdicts. The netlist would also differ from the RTL, and the tile store's pipeline model, which follows edges
       2 to 7 cycle by cycle, would no longer describe the design.
     - moderate
     - The section says that the grade adds no pipeline register, and that a stage could only come with a new RTL
       release that lengthens the descriptor delay line too, with its own review. No cone needed one.
     - Sign-off's rtl and equiv checks on both grade levels against release 1.2's RTL, and the bench's workload run at
       800 ps with a latency of 9 core cycles (run "Release 2.0 sign-off").
   * - R38
     - The reason given for the 800 ps bound does not hold as written. The link clock samples the read pointer every
       1000 ps while the pointer can change every 800 ps, so two samples in a row can lie two updates apart whatever the
       bound. What must hold is that one sample never mixes bits of two updates, and a bound equal to the update
       interval does not keep it. With the partition's core tree at 126 to 172 ps, a bit of update k launched late
       reaches the link side at 172 + 800 = 972 ps and a bit of update k+1 on a 40 ps path at 800 + 126 + 40 = 966 ps,
       so a link edge between them reads a code that the pointer never held.
     - minor
     - The reason is reworded: a sample must not mix bits of two updates. The bound stays at one core period, as the
       grade's locked limits give it, because the pointers' paths take at most 589 ps at SS in release 1.2's layout,
       which with the tree's spread stays inside the period by over 60 ps. A tighter bound of the read pointer alone was
       not written, and its slack in the grade is read instead.
     - Sign-off's sdc, constrained and slack checks on hzf_part_1250 for the bounded paths (run "Release 2.0
       sign-off").
   * - R39
     - The grade's bench states a length only for core reset, and only as at least 20 core cycles, while every reset is
       to be tested at its minimum length. A bench that keeps release 1.2's AXI reset of 9 axi cycles holds it for
       14.4 ns at 1600 ps, under the grade's 16.0 ns, and a core reset held longer than 20 cycles never tests the
       minimum.
     - minor
     - Not taken. The testbench is release 1.2's and is locked, so its reset lengths in cycles stay (18 core, 9 AXI and
       16 link cycles, 14.4, 14.4 and 16 ns at the grade's periods), above every reset's need. The lengths for the grade
       (20 core, 10 AXI and 16 link cycles) are given in the integration notes. The bench does not test them at exactly
       that length, which stays a listed weakness.
     - Bench run test=resets at +period_ns=0.8 (sign-off's bench on hzf_part_1250 and hzf_top_1250).
   * - R40
     - The section puts release 1.2's gather registers 89 to 145 um from the west edge and its counters in the west
       strip, while Pipeline and Floorplan place both in the east strip, which begins about 270 um from the west edge
       (12 + 2 x 124.3 + 10 um). The gather pair's split between edges 8 and 9 cannot be checked against the floorplan.
     - minor
     - The grade's section states where the layouts put them: the counters stand in the west strip beside the register
       slave in release 1.2 and in the grade, and the gather registers along the spine. Placing the gather registers
       and the counters in the east strip, as Floorplan gives them, overflowed the grade's global routing at the
       spine's east end (run "Layout of the 1.25 GHz grade"), so the grade places only the credit counter and the
       queue's pointers there.
     - The grade's routed DEF (placement regions reported by the placement stage) and sign-off's setup at both ends
       of the gather registers (run "Release 2.0 sign-off").
   * - G1
     - The AXI to core paths get one core period, since the rising edges of axi_clk and core_clk are aligned. The
       counter clear drives every counter flop from one register, and had +17.9 ps at 888.8 ps in release 1.1, so
       about -70 ps at 800 ps.
     - serious
     - The counter clear's register stands beside the counters, which the grade keeps in the west strip next to the
       register slave, so the clear's delay lies in its fan-out and not in a long wire. The counters are clocked one
       buffer later than the mean, which gives the clear and edge 9 into the counters that much more time, while their
       read paths into s_axi_rdata, budgeted at 800 ps, keep +114.6 ps at sign-off (u_counters.kept_count[73] into
       u_axi.s_axi_rdata[9], run "Release 2.0 sign-off").
     - Sign-off's setup at func SS on hzf_top_1250 and the project's flat timing, with the worst AXI to core path in
       the record (run "Release 2.0 sign-off").
   * - G2
     - Useful skew at the gather registers moves slack between edges 7 to 8 and 8 to 9. Gather into the dropped
       counters had about +4 ps at 800 ps, the output register can't give way, and the gather flops belong to stagger
       group B.
     - serious
     - Edges 7 to 8 and 8 to 9 have one budget, divided by where the gather registers stand along the spine, and no
       skew is taken at the gather registers or from the stagger's margin. The counters behind them are clocked one
       buffer later, since their only other paths, the reads into s_axi_rdata, keep over 110 ps (+114.6 ps at
       sign-off).
     - Sign-off's setup at both ends of the gather registers and the project's stagger script at SS and FF (run
       "Release 2.0 sign-off").
   * - G3
     - The fixed partition outline leaves about 71 um2 of cells for closure (3,049 against 2,978 um2), and faster cells
       at FF cost hold cells (u_verdict.hidden was +8.0 ps in shift at FF).
     - serious
     - Same-footprint Vt swaps first, upsizing paid for by downsizing off the critical cones, hold cells counted after
       each swap round. The leakage recovery stage swaps back to the regular threshold only, which slows paths and
       adds no hold need.
     - scripts/check_floorplan on the grade's routed partition and scripts/hold_buffers on both grade levels (run
       "Release 2.0 sign-off").
   * - G4
     - Crossing and reset bounds of 888.8 ps would let a Gray pointer that changes every 800 ps be sampled two updates
       apart, while sign-off sees only that a bound exists.
     - serious
     - Both grade limits set ``max_delay_ns = 0.8``, and every bound in the SDCs and in the flat timing script is the
       core period.
     - Sign-off's sdc and constrained checks on hzf_part_1250 and hzf_top_1250 (run "Release 2.0 sign-off").
   * - g5
     - route_out_credit's minimum input delay is set by hold in shift at FF, and at 800 ps its setup has little room,
       less than one delay cell at SS.
     - minor
     - The input has its own budget in the specification (route_out_credit), and its hold is repaired to need with
       the register's clock taken earlier (R34).
     - Sign-off's setup and hold on route_out_credit in every mode (run "Release 2.0 sign-off").
   * - g6
     - The minimum reset lengths, given in cycles, fall under twice the need at 800 ps (18 core cycles are 14.4 ns).
     - minor
     - The lengths are derived again for the grade (Minimum reset lengths) and given in the integration notes: 20 core,
       10 AXI and 16 link cycles.
     - The bench's reset runs at +period_ns=0.8 (test=resets), with the bench's own lengths (R39).
   * - g7
     - The macros' IR estimate of 3.5 mW at full rate was set at 1.125 GHz; at 1.25 GHz each macro draws about 3.89 mW
       in func, while shift keeps its 400 MHz figure.
     - minor
     - The estimate is held as 3.111 pJ a cycle and scaled by each mode's clock in the project's IR script.
     - The project's IR at 1.25 times peak in func and shift on both grade levels (run "Release 2.0 sign-off").
   * - M1
     - A registered carry between the halves of a 32-bit counter lets a read see a half-carried count. With die 0's
       kept counter at 0x0000FFFF and a kept chunk at edge t, the low half wraps at t and the high half adds the carry
       at t+1, so for one cycle the counter reads 0x00000000 where release 1.2 reads 0x00010000. A clear at t+1 would
       also leave the carry pending.
     - serious
     - Each low half keeps a registered all-ones flag (kept_low_full, dropped_low_full), which the high half adds at
       the same edge as the low half wraps. Reset and the counter clear clear it, and its invariant is in the
       specification (Registers of release 2.1).
     - The counter wrap test, with reads in the cycle of a wrap and clears at and after a wrap, seen to fail on a
       registered carry (fault counter_carry_registered), and the counters' proof (run "Release 2.1 sign-off").
   * - M2
     - The equivalence of the grade's top with release 1.2's, with every register free, can't prove credit_held. It
       may start from credit 0 with credit_held 1, where the grade bypasses and wraps the credit count and release 1.2
       does not, a state that no reset reaches. A run from reset of usual depth reaches neither the credit count's
       wrap (256 credit pulses) nor a full queue (about 137 cycles).
     - serious
     - Each added register's invariant is proven by induction on its own block, from the reset that clears it with its
       count. The equivalence then pairs every register of the two tops and holds each added register to its
       invariant.
     - ``make formal-grade`` (the credit, counters and equivalence proofs), in CI and in make signoff, each proof seen
       to fail on a planted fault (sign-off faults grade_credit_held_next and grade_read_pointer_ahead, run "Release
       2.1 sign-off").
   * - M3
     - The grade's plan gave credit_pulse's early clock as the cause of the hold miss at route_out_credit (+2.6 ps in
       shift and capture at FF in release 2.0), but that clock is what holds the input. With no skew the flow read
       -33.5 ps, and at the mean arrival the input would read about -13 ps.
     - serious
     - credit_pulse keeps its clock one level up its tree, within sign-off's port skew of 40 ps, and the rest of its
       hold is one fixed HB4xp67 ahead of it, inserted after the tree and kept by every repair. Its setup cost, about
       2.5 ps at SS for each ps at FF against +37.0 ps in release 2.0, is in the specification (Clock skew of release
       2.1). The skew taken back is that of the occupancy count and the counters.
     - Sign-off's setup and hold on route_out_credit into u_output.credit_pulse in every mode at SS and FF, setup
       +37.3 ps at func SS and hold +12.5 ps in shift and capture at FF (run "Release 2.1 sign-off").
   * - M4
     - Spare flip-flops kept off the chains would fail the project's scan check, which reports any non-scan flop and
       any scan flop on no chain, in CI and in make signoff.
     - serious
     - The spare flip-flops are scan flops on the top's chains of their region's stagger group, with their data input
       tied low, four in each region and 12 in all, so that the chains stay within 10% of each other.
     - The project's scan check and scan shift simulation on the grade's top, with the top's chains at 328, 328, 328 (A) and 309, 308, 308 (B)
       flops (run "Release 2.1 sign-off").
   * - M5
     - An aim of +600 ps for the capture mode at SS can't be met, because capture reads the same test port budgets as
       shift (1000 ps, 40% of the scan period), which give +361.4 ps at SS in release 2.0. Release 1.2's +746.6 ps was
       the scan enable's hand-over into group B's register, not the mode's figure.
     - serious
     - The +600 ps aim stands on the scan-enable paths alone (the port into each group's register, the hand-over into
       group B's, and each tree's endpoints), and the mode's figure is recorded beside it. Each group's enable is a
       planned buffer tree, built after stitching and kept by every repair, with group B's register on group A's gate.
     - Sign-off's setup in capture at SS with the scan-enable paths listed: the port into the registers
       +1201.8 ps, the hand-over +996.3 ps and the trees' endpoints +787.0 ps,
       beside the mode's +387.5 ps, and each tree's insertion and spread from the project's report (run
       "Release 2.1 sign-off").
   * - m6
     - The plan's table of release 2.0's cones misquoted the records. Release 2.0 ended with credit_pulse one tree
       level early (R34's three levels were an earlier layout's), the credit counter's clock arrives about 70 ps after
       the write pointer's, +11.7 ps is the queue count's own path (queue_count[2] into queue_count[7]), and the
       counters read +12.6 ps (gather_mask[0] into kept_count[26]) and are 32 bits wide.
     - minor
     - The table is restated from the records, and the specification quotes release 2.0 from them.
     - The runs "Layout of the 1.25 GHz grade" and "Release 2.0 sign-off", which give each figure.
   * - m7
     - The counters are clocked one clock buffer late in release 2.0, and edge 9 from the gather registers into them
       depends on it.
     - minor
     - The skew is taken back with the others once the cones allow it, or kept with its figure. The counters'
       low-half flags take the 32-bit increments out of the path, and release 2.1 takes the late clock back.
     - Sign-off's setup at func SS from the gather registers into the counters, +22.5 ps, with the
       counters on their tree's balanced clock (run "Release 2.1 sign-off").
   * - m8
     - A port reference chosen per corner was tried in release 2.0 and still read 20 ps from sign-off at the credit
       input.
     - minor
     - The flow's reference uses sign-off's own register set for each mode and corner, read on the routed wires, and
       is shown to agree with sign-off within 5 ps on the layout before the repair uses it.
     - ``own-1250-port_reference`` on the grade's routed top against sign-off's reports, every input group within
       3.6 ps at FF (run "Release 2.1 sign-off").
   * - E1
     - The crossing is not 280 um but about 570 um, in spans of 62, 183, 189 and 138 um, because the spare groups stand
       at fixed boxes (east strip 274 to 298 x 10 to 35 um, spine 150 to 200 x 88.5 to 100.5 um, west intake 2 to 14 x
       60 to 85 um) and the register of s_axi_rdata[10] sits by its pin in the north-west. In one core cycle at SS the
       crossing would take 800 to 860 ps against 800 ps. A 62 um branch on queue_nonempty adds about 75 ps to the
       occupancy path, which binds at +28.9 ps (run "Release 2.1 sign-off"), and splicing the bit into the read mux in
       the west box adds about 275 um to the counters' path into s_axi_rdata[10].
     - serious
     - The crossing is cut by a spare flop in the east strip and one in the west group, with the spine's BUFx4 spare
       as a repeater between them, after a spine flop's path into s_axi_rdata[10] read -98 ps on the global route.
       Every span, tap and spliced path is timed on the global route first, the taps go on the branches with the most
       slack, and the bits enter the read mux on its CHECKER terms with the STATUS decode, so the counters' inputs keep
       their wiring.
     - Sign-off's setup at func SS on hzf_top_1250_eco along the crossing and into s_axi_rdata[10], with the global
       route's timing of each span and tap beside it (record "Metal-only change of the grade's top").
   * - E2
     - Registering only the crossing term gives a false idle. With no credits and the last chunk in the gather register
       in cycle c, gather_valid falls and queue_nonempty rises at edge c+1, while a west register still holds
       queue_empty 1 from cycle c, so idle reads 1 at c+1 with a chunk in the queue.
     - serious
     - Both terms are sampled at one core edge and carried by two registers each, and the specification gives the
       resulting lag of two core cycles.
     - The grade's bench with no credits, reading STATUS at both axi phases around the edge at which the last chunk
       enters the queue.
   * - E3
     - Holding V4 and above conflicts with the project's ECO route stage, which destroys a rewired net's whole wire and
       routes it again on Metal2 to Metal7. scan_en's pin is on Metal5.
     - serious
     - Each changed net keeps its release 2.1 wiring, and only its new branch is routed, on Metal1 to Metal4. V4 to V9
       and Metal5 to Metal9 are named in the frozen layers, and held nets are made special where the router moves
       neighbours.
     - Sign-off's frozen check on hzf_top_1250_eco with those layers, and the nets routed again as listed in the record
       "Metal-only change of the grade's top".
   * - E4
     - The proof as first stated can't be built and can't fail on a wrong idle. Its miter claims every register pair
       equal, but the two s_axi_rdata[10] registers differ after a STATUS read with idle 1, no register records that
       the last load was a STATUS read, and a fault on the excepted bit can't fail an equivalence that excepts it.
     - serious
     - The miter carries a monitor flag for a STATUS load. Under the flag release 2.1's bits 10 and 11 are claimed 0,
       and otherwise both sides are claimed equal. A separate property claims that a STATUS load gives idle as the
       specification states it.
     - Both proofs, each seen to fail on its planted fault (the bits loaded on another address, and an idle that
       ignores the queue), in the record "Metal-only change of the grade's top".
   * - E5
     - Software can't tell release 2.1 from the changed die, so a driver that polls STATUS[10] hangs on a 2.1 part.
     - serious
     - STATUS[11] (idle_present) reads 1, from the STATUS decode alone, and the integration notes have a driver check it
       before it polls bit 10.
     - The grade's bench reads it as 1, and release 2.1's bench reads 0.
   * - e6
     - The scan_en bypass leaves little margin. Of the +22.9 ps of hold at capture FF (run "Release 2.1 sign-off"),
       the bypassed delay must be 2.9 to 17.9 ps. An HB1xp67 gives 15 to 20 ps at FF, and an HB2xp67 would leave about
       -11 ps.
     - minor
     - The cell is named with its delay at FF, and the bypass is kept only if sign-off then reads at least +5 ps of
       hold at capture FF. scan_en's repair left one delay cell, hold6318 (HB3xp67), which the flow's session reads at
       34.4 ps at FF in capture. Its bypass would leave about -11.5 ps, so the chain stays. Sign-off reports no delay
       of a single cell, so the flow's figure stands in.
     - The record "Metal-only change of the grade's top", with scan_en's hold at capture FF from sign-off on
       hzf_top_1250_eco.
   * - e7
     - The plan's reset value was wrong. After a core reset alone CHECKER stays written, so STATUS reads 0x00000E00
       (checker_written, idle and idle_present), and a die's clear sets sweep_busy before any chunk is taken.
     - minor
     - Bit 10 is specified as following the core, with no reset of its own.
     - The grade's bench, which checks bit 10 against the model after a core reset alone.
   * - e8
     - The project's ECO stage removes the fillers and runs detailed placement, while the base layers, fill included,
       must stay as release 2.1 has them.
     - minor
     - The metal-only change runs neither.
     - Sign-off's frozen base-layer check on hzf_top_1250_eco.
   * - C1
     - The top's IR share was not derived again for the smaller die. Counted with the released edge clearance,
       279.1 x 175.0 um holds 5 x 3 bumps, which gives one rail 7 bumps against 12 and each bump 71% more current. Under
       the released bump rule (as many 16 um pads as fit inside the die, centred, at 50 um pitch) the compact die holds
       6 x 4 = 24 bumps, as the released die does, so each bump keeps its current, but the current per unit area rises
       by 16.5%. In the partition the logic bands lose about 23% of their area beside a macro row that does not shrink,
       so their current density rises by about 30%, most of all in shift.
     - serious
     - The plan states the bump count, the smallest die that holds it (266 x 166 um), and the expected IR of both levels
       in both modes, derived from release 1.2's: the partition near 0.32% in func and 0.15% in shift and the top near
       1.07% and 0.46%, against limits of 0.6% and 2.4%. The bump script fails on fewer bumps, and the straps are sized
       again.
     - The project's IR at 1.25 times peak in func and shift at both compact levels (``make own-compact-ir_peak`` and
       ``make own-compact-ir_peak-shift``), and sign-off's IR at hzf_part_compact and hzf_top_compact.
   * - C2
     - The 65% utilization floor sat on the outline's design point. In the planned core, 2,944.7 um2 of routed cells
       reads 64.97%, and release 1.2's routed partition took 2,978 um2, only 31 um2 above the floor. A run with 1% fewer
       cells, which one change of the hold repair can give, fails the floor, and the top's outline is derived from the
       partition's.
     - serious
     - The core is sized for 66% of the cell area of a first routed compact partition, and the outline is frozen from
       that run. The placed check in CI takes its own figure, derived from the placed area.
     - The project's utilization check on the routed partition (``scripts/check_floorplan hzf_part_compact`` on the
       routed DEF), and the placed check in CI.
   * - c3
     - The end macros had no room. The row leaves 12.1 um in a 111.3 um core, and three 4 um gaps take all of it, which
       puts the end halos in the die margin. The read data still span the 99.1 um row, so the crossbar's wires are no
       shorter, while the band on the spine side loses 15% of its tracks.
     - minor
     - The fit rule keeps the halos inside the core, with gaps of 2.0 to about 3.4 um. The row's height in the core is
       the main setting for congestion.
     - The floorplan check on keep-outs, and the congestion map at the global route (run "Compact floorplan").
   * - c4
     - The top's north edge seemed to bind, with the register slave, scan and two links on 274.8 um at 0.94 um for each
       pin. In the released pin plan, however, the register slave and scan pins already stand within 36 um at the west
       end and each link's pins over its partition's column, and the compact edge keeps both arrangements.
     - minor
     - None needed beyond stating it in the plan.
     - The floorplan check on pin sides, and the router's pin access on the compact top (no router markers).
