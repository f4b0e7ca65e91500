Windowren-HZF verification plan
===============================

Windowren-HZF is verified at the ports of ``hzf_top`` by one self-checking testbench, ``hzf_tb``. The bench drives
chunks, link messages, credits and register accesses, and a scoreboard judges every routed chunk against the windows of
store states that the reference model allows. A run is chosen with ``+test=NAME`` and its random choices with
``+seed=N``. The sign-off bench consists of the twelve runs listed in the design descriptions, which is as many as the
sign-off takes, and it never reaches inside the design. The project's own builds (``make bench`` in Verilator and
``make sim`` in the four-state simulator) run the same twelve runs with two probes bound into the design, and ``make
bench`` adds two runs from a random start state.

Probes
------

The probes read pins inside the design, so only the project's builds list them. Each reports through the bench
package, and a run with a probe failure fails.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Probe
     - Checks
   * - scan enable check
     - Both groups' scan enables at the partitions against the scan_en port, at every scan_clk edge of test=scan.
   * - tile store check, in every partition
     - Every macro read at edge 4 against the request of edge 2: enable, word, the die's ownership and the screen.
       Every sweep that no core reset cuts writes each word of each macro exactly once. No macro read with the
       partition's store-valid sample set reads a word that no sweep has written since the last core reset.
   * - macro clock check, on every macro
     - The write clock pulses at exactly the core edges at which the write enable is high, in the tile store and the
       output queue.

Each check was seen to fail on a copy of the RTL with a matching fault: an extra read for an unowned corner, reads
without a request, a write clock gate held enabled, a sweep pointer that skips words, and a store-valid flag set at the
clear instead of after the sweep.

Die bypass (release 1.2)
------------------------

The die bypass is tested by the ECO's bench, which eco/bench.patch makes from the released bench, so the sign-off runs
keep their twelve names. The scoreboard finds each CTRL write's load edge W as the edge at which s_axi_bvalid rises, and
applies filter_enable and die_bypass to the chunks taken at W or later. test=registers reads back all sixteen bypass
values with other bytes and bits 3:2 written, writes without byte 0's strobe, and reads and writes of CTRL in one cycle.
test=config adds quiet phases in which every chunk's route mask, removed bits and counters must come out exactly: each
die bypassed alone with chunks hidden for it and for a neighbour, all four bypassed, the filter disabled, reversed
bounds, unknown ownership after an AXI reset (filter_enable 0 and 1, die_bypass 0000 and 1111), chunks taken at every
core edge from W - 2 to W + 1 while a bit is set and cleared, and a read and a write offered in the first cycle after an
AXI reset. Mid-traffic phases bypass each die alone, then all four, under random chunks and link traffic.

The project's build of the patched sources (make bench-eco) adds a request probe at the partitions' req_valid pins. For
every chunk it checks that no die gets a request that no configuration of the chunk's decode cycle allows, and that a
die gets one where every such configuration sends it. The new tests and the probe fail on the released RTL (registers
reads 0x01 where 0xf1 is written, config fails 573 checks), on an intake that samples die_bypass one cycle late, and on
a model that ignores the bypass.

Speed grade at 1.25 GHz (release 2.0)
-------------------------------------

The grade runs release 1.2's RTL with the grade's restructure of two top-level control cones, and release 1.2's bench
(tb/ with eco/bench.patch), unchanged. In the output queue, credit_held is a register, set by an added credit and
cleared when the last credit is taken, and the next queue count, pointers and credit count are formed ahead and chosen
by the late write, read, add and take. The intake's occupancy count is formed for both values of accept before accept
settles. ``make grade-sources`` writes the grade's copy of the sources.

Every sign-off run of the grade passes +period_ns=0.8, so the bench drives core_clk at 800 ps, axi_clk at 1600 ps and
the links at 1000 ps, and the workload run measures chunk rate, update rate and latency at the 1.25 to 1.0 ratio of core
to link clock. The partition's configuration runs the same twelve runs through the top, as in release 1.2. The reset
runs keep the bench's lengths in cycles (18 core, 9 AXI and 16 link cycles), which at 800 ps are 14.4, 14.4 and 16 ns,
above every reset's need but under the grade's minimum lengths of 20 and 10 cycles for core and AXI (specification,
Speed grade at 1.25 GHz). The bench does not test the grade's lengths themselves.

``make bench-grade`` builds the grade's copy of the bench with its probes and runs it at 800 ps and at release 1.2's
888.8 ps. It runs the twelve runs and the two random-start runs of ``make bench`` in Verilator, then the runs of
``make sim`` and ``make sim-random`` in the four-state simulator, 72 runs in all. A run passes when its log states the
period asked for, its last line is BENCH PASS and, in Verilator, the binary exits 0 with no BENCH FAIL. The workload
run must report the figures below at both periods in both simulators, and the target fails on any other value or on a
missing FIGURE line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (FIGURE line)
     - Required
     - 800 ps
     - 888.8 ps
   * - latency with the queue empty (latency_cycles)
     - 9 cycles
     - 9
     - 9
   * - chunk rate (chunk_rate_pct)
     - 100%
     - 100
     - 100
   * - lowest update rate of the four links (update_rate_pct)
     - 100%
     - 100
     - 100

The Verilator build takes about 11 minutes on four threads and its 28 runs 10 s, and the four-state runs take 50 s.
The target is not part of CI, which runs the grade's lock and design checks, the top's bench and mutants at 800 ps and
the two tests below. CI leaves the partition grade's mutants to make signoff, because the partition's RTL is release
1.2's and their draw and verdicts are those of hzf_part, which CI runs.

Counter wrap
~~~~~~~~~~~~

The 32-bit kept and dropped counters must show a whole count in the cycle after the edge at which a low half wraps
(0x0000FFFF and an increment give 0x00010000, never 0x00000000), and a clear in the next cycle must leave 0 with no
carry pending. A registered carry between the halves would break both, and a look-ahead version of the counters
registers an all-ones flag per low half instead, which reset and the clear also clear. The bench can't reach a wrap, so
``tests/counter_wrap_tb.sv`` runs three versions of hzf_top_counters side by side from reset with the same inputs:
release 1.2's, the grade's, and release 1.2's with the look-ahead patch in ``tests/cases/counter_wrap``. Every count of
every version is compared with the testbench's own count in every cycle. ``make counter-wrap`` runs it in the four-state
simulator in under 2 s, and ``make signoff`` calls it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Stimulus
   * - reset
     - four cycles of reset with random increments, which the reset must override
   * - wraps at different edges
     - each counter increments on a random 88% and then 60% of cycles until it has wrapped, with idle cycles at
       0x0000FFFF
   * - clear after a wrap, with increments
     - all eight counters wrap at one edge after three idle cycles at 0x0000FFFF, and the next cycle clears with every
       increment set; eight counting cycles follow
   * - clear at the wrap
     - all eight counters at 0x0000FFFF take an increment and a clear at the same edge
   * - clear after a wrap, without increments
     - all eight wrap at one edge and the next cycle clears; they then count on until each has wrapped again
   * - high half through bit 22
     - every counter counts from 0 to 0x00400001, 64 wraps of its low half

The test fails when a case was not reached (every counter must wrap 69 times). It was seen to fail with a registered
carry as the third version (reads 0x00000000 where 0x00010000 is due), with the same change in the grade's copy (fault
counter_carry_registered of the top's configuration), with a look-ahead flag that only reset clears (0x00010001 after
the clear at the wrap), and with bit 22 of a kept count's adder input stuck at 0 (0x00000001 where 0x00400001 is due).
The whole candidate patch of the grade with the look-ahead counters also passes it.

Two faults of the grade's counters are kept in ``tests/faults`` and are faults of the grade top's sign-off:
counter_carry_registered (the registered carry) and counter_die3_carry_stuck (die 3's dropped increment stuck at 1 in
the high half's carry, the mutant that survives the sign-off bench). ``make counter-wrap-faults`` applies each to a copy
of the grade's sources and passes only when the test fails on each with a wrong count of the grade's counters. On
release 2.1's build the die 3 fault reads 0x0002FFFF where 0x0001FFFF is due, at cycle 183,662, and the registered carry
0x00000000 where 0x00010000 is due, at cycle 74,332 (run "Release 2.1 sign-off").

Lockstep of the restructured modules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/grade_lockstep_tb.sv`` runs release 1.2's hzf_top_intake and hzf_top_output beside the grade's for 200,000
cycles of random traffic, whose chunk, credit and release rates change every 400 cycles, with a single-cycle reset about
every 20,000 cycles. Every port, the occupancy, the queue count, both pointers and the credit count must agree in every
cycle, and the grade's credit_held must equal credit != 0. The test fails unless each branch of the occupancy count
(accept 0 and 1 against 0, 1 and 2 releases), each add and take pair of the queue count and the credit count, the take
of the last credit and the credit overflow are each reached at least 50 times. ``make grade-lockstep`` runs it in under
a second, and ``make signoff`` calls it.

Nine faults were placed by hand in the restructured logic and run through the sign-off bench's twelve runs in the
four-state simulator at 800 ps. The bench caught eight. The one it missed lowers the occupancy by one where two chunks
are released with none accepted, so the count drifts upward and the intake closes early, which only a full queue after
many such cycles would show. The lockstep test catches it at cycle 233 (fault occupancy_release_two of the top's
configuration), and also five of the others it was given: an occupancy grown by one too many on one release, a
credit_held that ignores credit_one, a credit count and a queue count that move on a simultaneous add and take, and an
overflow flag from the low seven credit bits.

Release 2.1's restructure of the top is proven rather than simulated: its added registers by induction on their own
blocks, and the grade's top against release 1.2's by induction over every register pair (specification, Speed grade at
1.25 GHz, section Registers of release 2.1). Each proof was seen to fail on a planted fault, and the first two below
are faults of the grade's top in sign-off.

.. list-table::
   :header-rows: 1

   * - Fault
     - Proof that fails
     - How
   * - credit_held cleared by a take at a full count instead of a count of one
     - credit, equivalence
     - counterexamples from reset (step 4) and from matching registers (step 1)
   * - read pointer formed ahead from the write pointer
     - equivalence
     - the read pointer pair and both memories' read addresses differ at step 1
   * - a flag of the counters' restructure set one count early
     - counters, equivalence
     - the induction step fails (undecided, since 8 steps from reset cannot reach the wrap), and the equivalence fails
       at step 1

STATUS idle (release 2.2)
-------------------------

Release 2.2 adds idle (STATUS[10]) and idle_present (STATUS[11], which reads 1) to the grade's top by eco/status_idle.patch,
and ``make status-sources`` writes the patched copy of the sources. Idle is the AND of the intake's not pipeline_busy
and the output queue's queue_empty. Each term is sampled at one core edge and carried by two registers, so a read
returns the state of the core cycle that ends at the edge where the read address was taken, which is two core edges
before s_axi_rdata loads. Two proofs cover the change. ``make formal-status`` runs them one at a time with two solver
processes and, like ``make formal-grade``, fails on anything but a proof (a counterexample, an undecided induction, an
error or the 10-minute time-out). It takes about 25 s from an empty build.

.. list-table::
   :header-rows: 1

   * - Proof
     - Design
     - Claim
     - Method
     - Time
   * - status equiv (``make formal-status-equiv``)
     - the patched top against release 2.1's grade top
     - every output equal in every cycle, except s_axi_rdata[11:10] after a STATUS load, where release 2.1's read 0
     - k-induction, 2 steps, over 143 register pairs (2,543 bits) and the read data, with the change's four
       registers free
     - 16 to 22 s
   * - status idle (``make formal-status-idle``)
     - the patched top alone
     - after every STATUS load, s_axi_rdata[11] is 1 and s_axi_rdata[10] equals idle at the core edge two core edges
       before the load
     - k-induction, 8 steps
     - 1 s

The equivalence uses the miter of release 2.1's proof with its assumptions, and adds a flag on the AXI slave's clock
net. A load of STATUS into s_axi_rdata sets the flag and a load of any other address clears it, with the RTL's load
condition (read_address_full). While the flag is clear, bits 11:10 of both read data registers must be equal. The idle
proof binds a checker into hzf_top that keeps the idle term at the last two core edges and the value due at each load.
It assumes test_mode low, core_clk toggling at every solver step and axi_clk at half that rate with rising edges
aligned, and it claims nothing of idle until two core edges have passed. The partitions and queue memories are black
boxes with free outputs. The induction needs 5 steps, and the proof fails with a history of one or of three edges,
which confirms the lag.

.. list-table::
   :header-rows: 1

   * - Fault
     - Proof that fails
     - How
   * - idle and idle_present at bits 11:10 of CTRL, and STATUS read as in release 2.1 (status_bits_other_address)
     - status equiv
     - bits 11:10 of the read data differ after a CTRL load at step 1
   * - idle without the queue's term (status_idle_ignores_queue)
     - status idle, and status equiv refuses the design
     - idle reads 1 at step 5 while the queue holds chunks. The miter finds two of the change's registers missing.

Release 2.2 adds two STATUS bits to the grade's RTL (``eco/status_idle.patch``). Bit 10, idle, is set when the core
cycle that ends at the edge where the read address is taken held no chunk between the input register and the gather
register, none in the output queue and no queue read. Both terms pass two registers and the read data is loaded two
core edges after the address, so the bit shows exactly that cycle. Bit 11, idle_present, reads 1 on every STATUS read.
The bench is the grade's with ``eco/bench_status.patch``, which ``make status-sources`` applies after the RTL patch,
and the twelve runs keep their names.

The model marks the cycles n + 1 to n + 9 as busy for a chunk taken at edge n, and the cycles n + 10 to l for a chunk
that is loaded into the output register at edge l later than n + 9. A monitor records the core edge at which each read
address is taken. On every STATUS read of every run, bit 11 must be 1, bits 31:12 must be 0 and bit 10 must equal the
model's value for that edge. A read is judged once every chunk taken before its edge has left or been dropped, because
a chunk held in the queue gives its cycles only when it leaves, and a run fails if a read is still unjudged at its
end. A core reset clears both terms at the third core edge after core_rst_n falls. A read whose edge falls where a
chunk lost in that reset may have been queued is counted but not judged.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Case
     - Run
     - Checks
   * - reset values
     - test=registers
     - STATUS reads 0x00000C00 after the power-up reset
   * - core reset alone
     - test=registers
     - after CHECKER is written, an 18-cycle core reset leaves STATUS at 0x00000E00: checker_written, idle and
       idle_present set, no store valid
   * - chunks flowing
     - test=registers, test=credits
     - reads while chunks count and while a slow router drains on 12% of cycles
   * - last chunk into the queue without credits
     - test=credits
     - eight rounds, each with one chunk into the empty queue, read addresses taken at n + 9 and at n + 10 (idle 0)
   * - chunk waiting for credits
     - test=credits
     - a read 13 cycles after the entry read (idle 0)
   * - queue drain
     - test=credits
     - one credit lets the chunk leave at l, read addresses taken at l (idle 0) and at l + 1 (idle 1)
   * - after the drain
     - test=credits
     - a read 4 cycles after the drain read (idle 1)
   * - every other STATUS read
     - all runs
     - the reads that wait for an apply or a store valid, judged in the same way

The rounds shift the chunk and the credit against axi_clk, whose rising edges fall on every second core edge, so that
both core edges of an axi cycle are reached at the entry and at the drain. Each round starts its chunk, its credit and
its reads 0.1 ns after an edge, so that no simulator's order of processes at the edge moves them, and test=credits
fails if any of the four edges was not reached.

``make bench-status`` runs the patched bench at 800 and 888.8 ps as ``make bench-grade`` runs the grade's: the twelve
runs and two random-start runs in Verilator, then the four-state runs from reset and from a random start, 72 runs in
all. The workload run must give the grade's figures (latency 9 cycles, chunk and update rates 100%) at both periods in
both simulators. A failing Verilator run's first BENCH FAIL line is printed after the list.

Each fault below was seen to fail the target's Verilator runs at both periods and its four-state runs at 800 ps. The
first is the grade's RTL without ``eco/status_idle.patch``, and the others are in ``tests/faults``.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Fault
     - Runs that fail
     - First failure
   * - release 2.1's RTL
     - every run but test=scan
     - STATUS idle_present reads 0
   * - idle without the queue term (``status_idle_no_queue.patch``)
     - test=credits, and test=resets (random start 3 at 800 ps in Verilator, seed 1 in the four-state simulator)
     - STATUS idle reads 1 for the core cycle that ends at edge N, expected 0, while chunks wait for credits
   * - queue term one register short (``status_queue_one_stage.patch``)
     - test=credits
     - as above, at the drain edge l
   * - pipeline term one register short (``status_pipeline_one_stage.patch``)
     - test=credits
     - as above, at the entry edge n + 9

The level's design description, ``designs/hzf_top_1250_eco.json``, is the grade's with every RTL and bench path on
``build/status_idle/src``. Sign-off's bench check on it (``--only lock,design,bench``) passed all 21 items, and its
twelve runs at 800 ps took 4.6 s together. Its mutants check (``--only mutants``) caught 27 of 30 mutants over all
modules and 19 of 20 in control logic, against bars of 26 of 30 and 14 of 20. The draw placed two mutants in the logic
that feeds idle, pipeline_busy stuck at 1 at the first register of the pipeline term (caught by test=link_errors) and
the read term of queue_empty stuck at 1 (caught by test=credits). The four survivors are of the kinds listed in
section Mutation testing: the epoch's reset value in u_part3, the write clock gate of macro 5 in u_part3 held enabled,
a macro read without a request in u_part3, and a carry into the high half of DROPPED_3 that acts only while the low
half is full.

Compact derivative (release 3.0)
--------------------------------

The compact derivative changes no RTL. Its partition is hzf_part from ``rtl/`` and its top is release 2.2's status
sources, so the function is covered by the checks of section STATUS idle (release 2.2), and the checks below cover the
new layouts. The design descriptions ``designs/hzf_part_compact.json`` and ``designs/hzf_top_compact.json`` take
release 2.2's bench (the locked testbench with ``eco/bench.patch`` and ``eco/bench_status.patch``), and the twelve runs
keep their names. Both levels run the bench through the top at 888.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Check
     - Levels
     - What it shows
   * - sign-off's bench, coverage and mutants
     - both
     - release 2.2's bench at 888.8 ps on each level's netlist and sources
   * - sign-off's equivalence and RTL checks
     - both
     - each level's netlist against its own sources, ``rtl/`` for the partition and ``build/status_idle/src`` for the
       top
   * - sign-off's frozen check, with only the ports kept
     - top
     - ports equal to those of release 2.2's routed top, whose pins, outline and placement differ by design
   * - floorplan check (``scripts/check_floorplan``)
     - partition
     - end halos inside the core, gaps between the pairs of 2.0 to 3.5 um, routed utilization of at least 65% and
       placed utilization of at least 61%
   * - bump plan
     - top
     - the bump script stops the floorplan when the die holds fewer bumps than the plan of 6 x 4
   * - the project's scripts (``make own-compact``)
     - both
     - reset check, stagger, flat timing, IR at 1.25 times peak in both modes, clock trees, port reference, setup
       correlation and scan-enable trees on the routed layouts
   * - CI
     - both
     - early sign-off on the placed DEFs, and the floorplan, scan and shift-simulation checks on the placed layouts

Each floorplan rule of the compact partition has a fault of its sign-off in ``signoff/hzf_part_compact.toml``, and
each fault must make the check fail with the message below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Fault
     - Change
     - Failure
   * - compact_row_end_outside_core
     - the west end macro moved 1.08 um west in the placed DEF, so that its halo leaves the core
     - FAIL row ends
   * - compact_routed_below_floor
     - every eighth standard cell taken out of the routed DEF, as a core sized too large for its cells
     - FAIL utilization

The bump plan's failure was shown once, with a plan of 6 x 5 on the compact die. Sign-off's bench, coverage and
mutants checks in the record "Release 3.0 sign-off" give the figures of both levels.

Release 3.1 lays both compact levels out again in release 3.0's outline, pins and bumps. ``make signoff`` adds the
abstract pin check (``scripts/abstract_pins``), which compares the routed partition's LEF with release 3.0's size and
pin shapes in ``signoff/hzf_part_compact.abstract.txt``; it was seen to fail once on a copy of the LEF with link_ready
moved 0.432 um (record "Compact partition of release 3.1"). The top's frozen check still holds its ports against
release 2.2's. The top's hold trim of the inputs is a flow stage, and its result is judged by sign-off's timing and the
port reference check.

Reset cases
-----------

The reset windows of the interface specification (section Resets) are checked at every edge of every functional run:
chunk_in_ready, route_out_valid, route_out_up, every linkN_ready for its link reset and for the core reset, the three
AXI readies and the two AXI responses. test=scan checks the test-mode windows of the same ports with its own margins.
The cases below are all in test=resets with seed 1 unless the table names another run.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Case
     - Run and seed
     - Checks
   * - core reset alone in mid-traffic, 18 cycles
     - test=resets, 1
     - chunk and link traffic on; route_out_up rises at the fourth core edge after the reset; the programmed map stays
       in force and the router keeps its state
   * - register reset alone in mid-traffic, 9 cycles
     - test=resets, 1
     - with a non-default map every chunk goes to all four dies until CHECKER is written, and no link error is set;
       a refused CHECKER write, then an accepted one
   * - register reset during a transaction
     - test=resets, 1
     - a write and a read wait for their responses; no response follows after the reset, and CTRL reads its reset value
   * - each link reset alone in mid-traffic, 16 cycles
     - test=resets, 1
     - every link takes messages again, and each die's store is used only after its next clear has been swept
   * - store-valid against the link reset
     - test=resets, 1
     - for each die, chunks hidden on one tile every cycle; die d is removed from every chunk whose edge 7 comes no
       later than the third core edge of the link reset and from none after it
   * - first access after the register reset
     - test=resets, 1
     - a read offered from the first cycle returns CHECKER's reset value; a write and a read offered together are both
       taken at the third axi edge and answer OKAY
   * - first access after the core reset
     - test=resets, 1
     - a chunk offered through the reset is taken at the third core edge after it and leaves
   * - first access after each link reset
     - test=resets, 1
     - a clear offered through the reset is taken at the fourth link edge after it and makes the store valid
   * - every reset together at its minimum length
     - test=resets, 1
     - all six resets at 18 core, 9 axi and 16 link cycles; every store recovers after its clear
   * - in each cycle of a message crossing
     - test=resets, 1
     - a core reset and a link reset at each of the first ten core cycles after a handshake on link 1, and a link
       reset at four link-cycle offsets on link 2; no message from before the reset lands
   * - resets of random kind and length
     - test=resets, 1
     - three resets from random traffic states, each followed by recovery
   * - random start state
     - test=resets, 3 and 5, random start
     - the design starts from Verilator's random state (``+verilator+rand+reset+2 +verilator+seed+N``) and every check
       above holds from the first reset on
   * - resets in test mode
     - test=scan, 1
     - core and link resets straight from the ports, with the synchronizers bypassed

The AXI reset's rule for the valids, low from the assertion of axi_rst_n, is checked at the top's ports by
``tests/axi_reset_tb.sv`` in the four-state simulator (``make axi-reset``, in CI and in make signoff). After power-up it
writes CHECKER and CTRL and waits for STATUS.apply_pending to clear. Then each case holds a response with its ready low
for 20 axi cycles and drops axi_rst_n between two edges for 14 cycles: a CTRL write, reads of CHECKER and KEPT_0 and
a write to ERROR, and a CTRL write and a CHECKER read taken at the edge before the reset. Both valids must be low 1 ps
after the assertion, after every edge of the reset, 1 ps after the release and at the 12 edges after it. The last two
checks are the assertion on which the constraints' false path from axi_rst_n to the valids rests. The test runs in func
and in the test mode on rtl/ and on the sources of releases 1.2, 2.1 and 2.2, which the compact top shares.
``make axi-reset-fault`` runs it on a copy of rtl/ whose valids come straight from their registers, as before the mask,
and passes only when both valids are seen high in a reset. On the sources before the mask the test failed in func with
the valids at 1 at the assertion and after the first two edges, and at 1 at the assertion in the test mode.

``make sim-random`` runs every run from the four-state simulator's random two-state start as well. The random-start
runs of ``make bench`` use Verilator's option, because the sign-off bench runs in Verilator.

Paths between the core and the AXI domain are synchronous and are not swept cycle by cycle. The register reset and core
reset cases cover them only at the phases that the traffic gives.

Mutation testing
----------------

The sign-off's mutants check runs the sign-off bench, without the probes. In its runs at both levels on this bench
(``--only mutants``), the partition caught 30 of 30 mutants over all modules and 19 of 20 in control logic, and the
top 27 of 30 and 19 of 20. The mutants left are listed with their reason.

On the grade's sources (``--only design,mutants`` at both grade levels) the counts are the same: the partition caught
30 of 30 and 19 of 20, and the top 27 of 30 and 19 of 20, against bars of 26 of 30 and 14 of 20. The survivors are the
five below, at the same places. The draw placed four mutants in the restructured output queue control (credit_one
stuck at 0, a write pointer bit stuck at 1 and both terms of queue_empty stuck at 1), and every bench caught them. It
placed none in the intake's occupancy count, which the lockstep test covers (section Speed grade at 1.25 GHz). The
counter wrap test catches the top's bit 22 survivor, but sign-off does not count it, since it does not run the top.
It also catches the grade top's survivor in the counters (fault counter_die3_carry_stuck, ``make counter-wrap-faults``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason
   * - a macro read for an unowned corner, in the partition
     - The read data never reaches a counted lane, so no port shows it. The tile store check fails on it.
   * - reads without a request, in u_part3
     - As above.
   * - the write clock gate of macro 5 in u_part3 held enabled
     - The macro writes only while its write enable is high, so only power changes. The macro clock check fails on it.
   * - bit 22 of KEPT_0 stuck at 0
     - The bit first rises after 4,194,304 kept chunks. The sign-off bench run of the top simulated 31 to 45 us a second,
       so a run that reaches the bit would take about 100 s against the 20 s that each run is given. The counter wrap
       test reaches it in the counters alone.
   * - the epoch's reset value inverted in bit 0, in u_part3
     - Equivalent. The epoch is only compared for equality between values counted from the same reset, and the tile
       store check asserts in every run that no test with its store-valid sample set reads a word that no sweep has
       written since the core reset. A copy of the RTL with this change passes every run with the probes.

Run times
---------

In the sign-off bench run of the top (``--only bench``), the twelve runs took from 0.05 s (test=scan) to 0.42 s
(test=resets), 2.3 s together, against the 20 s that each run is given.
