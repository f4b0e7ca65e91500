Windowren-HZF releases
======================

Figures of the releases in production
-------------------------------------

Release 1.2 at 1.125 GHz (hzf_part and the ECO'd top, sign-off configuration hzf_top_eco), release 2.1 of the
1.25 GHz grade (hzf_part_1250 and hzf_top_1250), release 2.2's top of the grade (hzf_top_1250_eco) and the compact
derivative (hzf_part_compact and hzf_top_compact) are in production, each as rebuilt in release 3.2 with the register
slave's reset corrected. Every figure of this section comes from the run "Release 3.2 sign-off" (section Release 3.2
gives how it ran and its verdicts). Sign-off figures are the ``signoff`` command's, each mode and corner in a session of
its own. The others come from the project's own scripts on the same routed layouts and from the bench. The limits are
those of both grades unless the row names one. The partitions' figures are release 3.1's, since their layouts are
unchanged. signoff/pending lists eight aims that are not met, the ECO bound of release 2.2 and the compact top's
failing port reference check, each with its figure and cause; the aims and the check are the project's own rows, which
sign-off does not judge. The capture setup of the grade's scan-enable paths and the clock insertion of each tree were
not read again for release 3.2; the hand-off Liberty views give the insertion of each top.

Release 1.2 and release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - hzf_part, 1.2
     - hzf_part_1250, 2.1
     - hzf_top_eco, 1.2
     - hzf_top_1250, 2.1
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (31 passed)
     - SIGNOFF PASS (31 passed)
   * - core_clk period
     - 888.8 ps / 800 ps
     - 888.8 ps
     - 800 ps
     - 888.8 ps
     - 800 ps
   * - setup slack, func SS / FF
     - at least 0
     - +65.9 / +190.6 ps
     - +16.6 / +142.1 ps
     - +12.6 / +215.6 ps
     - +17.7 / +193.1 ps
   * - setup slack, shift SS / FF (2.5 ns scan clock)
     - at least 0
     - +117.3 / +231.6 ps
     - +70.1 / +220.0 ps
     - +422.8 / +773.5 ps
     - +411.4 / +783.7 ps
   * - setup slack, capture SS / FF
     - at least 0
     - +117.3 / +231.6 ps
     - +70.1 / +220.0 ps
     - +366.0 / +773.5 ps
     - +411.4 / +783.7 ps
   * - hold slack, func SS / FF
     - at least 0
     - +33.5 / +10.4 ps
     - +31.1 / +10.0 ps
     - +41.1 / +13.3 ps
     - +10.9 / +5.5 ps
   * - hold slack, shift SS / FF
     - at least 0
     - +25.4 / +8.0 ps
     - +23.4 / +9.0 ps
     - +41.1 / +13.3 ps
     - +21.4 / +5.5 ps
   * - hold slack, capture SS / FF
     - at least 0
     - +25.4 / +8.0 ps
     - +23.4 / +9.0 ps
     - +41.1 / +13.3 ps
     - +21.4 / +5.5 ps
   * - the grade's aims: setup / hold margin at sign-off
     - +15 / +5 ps
     -
     - met: +16.6 / +9.0 ps
     -
     - met: +17.7 / +5.5 ps
   * - flow against sign-off, the top's 20 worst setup endpoints at func SS
     - within 10 ps (grade's aim)
     -
     -
     - 25.8 ps below at most, mean -16.5 ps (signoff/pending)
     - 9.7 ps apart at most, mean +3.6 ps
   * - input hold beyond need above the 5 ps margin, worst input group at its binding mode and corner
     - at most 15 ps (grade's aim)
     -
     -
     -
     - 28.8 ps on route_out_credit in func; scan_en 24.1, link0 21.6, the scan inputs 20.3 and s_axi 19.7 ps (signoff/pending)
   * - flat setup between registers across the hierarchy, func SS / FF
     - at least 0 (grade's aim +15 ps)
     -
     -
     - +45.7 / +312.6 ps
     - +20.8 / +250.8 ps
   * - flat setup between registers across the hierarchy, shift SS / FF
     - at least 0
     -
     -
     - +425.7 / +770.1 ps
     - +424.8 / +793.0 ps
   * - flat hold between registers across the hierarchy, func SS / FF
     - at least 0 (grade's aim +5 ps)
     -
     -
     - +38.2 / +11.2 ps
     - +10.3 / +6.7 ps
   * - flat hold between registers across the hierarchy, shift SS / FF
     - at least 0
     -
     -
     - +38.2 / +13.0 ps
     - +21.9 / +6.7 ps
   * - DRC, router markers, LVS
     - none
     - 0 (sampled, 36 of 117 windows), 0, pass
     - 0 (36 of 117 windows), 0, pass
     - 0 (sampled, 118 of 589 windows), 0, pass
     - 0 (118 of 589 windows), 0, pass
   * - latency, chunk input register to output register
     - at most 11 cycles
     -
     -
     - 9 cycles (bench test=workload)
     - 9 cycles (bench at 800 and 888.8 ps)
   * - chunk rate, update rate (lowest link)
     - 100%, 100%
     -
     -
     - 100%, 100%
     - 100%, 100%
   * - stagger of the shift edges at the chain flops, SS / FF
     - at least 1.0 ns
     -
     -
     - 1058.8 / 1136.3 ps
     - 1096.1 / 1151.9 ps
   * - static IR at 1.25 x peak, func, VDD / VSS (estimate)
     - 0.6% partition, 2.4% top
     - 0.245% / 0.305%
     - 0.277% / 0.213%
     - 1.005% / 1.075%
     - 1.073% / 1.129%
   * - static IR at 1.25 x peak, shift, VDD / VSS (estimate)
     - 0.6% partition, 2.4% top
     - 0.094% / 0.116%
     - 0.094% / 0.099%
     - 0.464% / 0.423%
     - 0.439% / 0.425%
   * - static IR at workload power, VDD / VSS (sign-off, estimate)
     - 0.48% partition, 1.92% top
     - 0.121% / 0.154%
     - 0.171% / 0.135%
     - 0.470% / 0.921%
     - 0.514% / 1.008%
   * - power, func at the workload (sign-off, TT)
     - 210 mW at the grade's top
     - 39.8 mW
     - 43.5 mW
     - 171.8 mW, partitions included
     - 188.5 mW, partitions included
   * - power, shift, every flop toggling at 50% at 400 MHz (estimate)
     -
     - 17.7 mW
     - 17.6 mW
     - 75.4 mW, partitions included
     - 75.0 mW, partitions included
   * - ECO on release 1.1's routed top (sign-off frozen check)
     - no start cell moved
     -
     -
     - 348 cells added, 59 removed, 0 resized, 0 moved; 645 nets routed again
     -
   * - drop-in on release 1.2 (sign-off frozen check against hzf_top_eco)
     - same ports, pins, pin order, outline
     -
     -
     -
     - pass
   * - routed utilization, cells and macros over the core
     - 54% in the partition
     - 54.3%
     - 54.2%
     -
     -
   * - die area
     - 10,100 um2 partition, 57,600 um2 top
     - 124.3 x 81.0 um, 10,069 um2
     - the same
     - 301.0 x 189.0 um, 56,888 um2
     - the same
   * - SLVT share of cells (routed)
     - at most 35%
     - 1.5%
     - 0.4% (201 cells back to RVT)
     - 8.1%
     - 3.9% (1,879 cells back to RVT)
   * - scan chains, lengths within 10%, shift simulation
     - 8 per partition, 6 at top
     - 8 x 507 to 508
     - 8 x 507 to 508
     - 325, 331, 324 (A), 303, 302, 302 (B); 38 chains flushed
     - 328, 328, 328 (A), 309, 308, 308 (B), 12 spare flops among them; 38 chains flushed
   * - cells, macros
     - about 101,000 placed, 34
     - 16,617 synthesized, 19,030 placed, 8
     - 16,578 synthesized, 18,932 placed (1,099 hold cells), 8
     - 5,511 synthesized, 10,879 placed (1,215 hold cells), 2
     - 5,683 synthesized, 10,758 placed (508 hold cells, 111 spare cells), 2
   * - cell area (placed, sign-off)
     - 3,049 um2 in the grade's partition
     - 2,977.9 um2
     - 2,976.2 um2
     - 1,414.5 um2
     - 1,427.5 um2
   * - mutants caught, all / control
     - sign-off's bars
     - 100% / 95%
     - 100% / 95%
     - 90% / 95%
     - 90% / 95%

Release 2.2 against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's ECO'd top is compared with release 2.1's top from the same run. The ECO and its attempts are in the
record "AXI reset of the register slave".

.. list-table::
   :header-rows: 1

   * - Target
     - Aim
     - hzf_top_1250, release 2.1
     - hzf_top_1250_eco, release 2.2
   * - sign-off
     - SIGNOFF PASS, frozen passing
     - SIGNOFF PASS (31 passed)
     - SIGNOFF OPEN (30 passed), frozen 7 of 7 passing; goals open (nets routed again)
   * - cells added / removed / moved / resized
     - at most 114 / 127 / 0 / 0 (the ECO's bounds)
     -
     - 108 / 20 / 0 / 0
   * - nets routed again
     - at most 230 (the ECO's bound)
     -
     - 237, over the bound (signoff/pending)
   * - setup at func SS, top / flat between registers
     - at least +15 ps
     - +17.7 / +20.8 ps
     - +16.2 / +19.2 ps
   * - hold, every mode and corner, top / flat
     - at least +5 ps
     - +5.5 / +6.7 ps
     - +5.5 / +4.8 ps (flat under the aim, signoff/pending)
   * - flow against sign-off, 20 worst setup endpoints at func SS
     - within 10 ps
     - 9.7 ps at most
     - 9.8 ps at most, mean +3.5 ps
   * - input hold beyond the 5 ps margin, worst group
     - at most 15 ps
     - 28.8 ps (route_out_credit)
     - 30.1 ps (scan inputs), 29.4 ps (route_out_credit) (signoff/pending)
   * - power / sign-off IR at the workload
     - as release 2.1
     - 188.5 mW / 1.008%
     - 188.6 mW / 1.008%
   * - stagger SS / FF
     - at least 1.0 ns
     - 1096.1 / 1151.9 ps
     - 1097.5 / 1151.9 ps
   * - bench at 800 and 888.8 ps
     - 100% / 100% / 9 cycles
     - met
     - met (make bench-status, 72 runs; sign-off's bench 21 of 21)
   * - proofs
     - pass, each failing on its fault
     -
     - ``make formal-status``: both pass, both faults caught
   * - mutants, all / control
     - sign-off's bars
     - 90% / 95%
     - 90% / 95%

Estimates and cell counts
~~~~~~~~~~~~~~~~~~~~~~~~~

The IR and power figures rest on the typical-only macro views and on the specification's 3.5 mW for each macro at full
rate (3.89 mW at 1.25 GHz, the same 3.11 pJ per cycle), so they are estimates. The functional figure at 1.25 times peak
is driven by the workload's own activity in its busiest 128-cycle window. IR maps of both rails in both modes at both
levels of each grade are in doc/images. The grade's core_clk skew at SS includes the one tree level by which the credit
register is clocked early (specification, section Clock skew of release 2.1).

The block as placed has about 86,836 cells at 1.125 GHz and 86,715 at 1.25 GHz (four partitions and a top), against the
requirement's estimate of about 101,000. The first synthesis came out below the plan's estimates with the window at its
planned 16 tiles, and the corrected planned sizes are in the specification, with the routed cells of both levels by
class. The locked cell limits (44,000 and 26,000) are unchanged.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 3.1 of the compact derivative (hzf_part_compact and hzf_top_compact) is described in section Release 3.1,
and release 3.0 in section Release 3.0.

Closed
~~~~~~

* Release 3.2: the register slave's valids are low from the assertion of axi_rst_n in every top, with its test and
  fault (``make axi-reset``, ``make axi-reset-fault``), the false path and its reason, and every top laid out again.
* Release 2.2: STATUS idle and idle_present, as a functional ECO on release 2.1's routed top (``eco/status_idle.patch``,
  ``make layout-hzf_top_1250_eco``), signed off as hzf_top_1250_eco with its frozen table and bounds. It has its
  bench (``eco/bench_status.patch``, ``make bench-status``), its two proofs (``make formal-status``), its faults, its
  hand-off views, and the project's scripts on it (``make own-1250-eco``). The metal-only change that made it first
  is kept in ``eco/metal_change/`` and runs at commit 0a4bc08.
* The review leftovers of release 2.1: the counter clear's session as sign-off's as a committed script with its fault
  (``make own-1250-counter_clear``, ``own-1250-counter_clear_fault``), the grade top's counter survivor as a committed
  fault run by ``make counter-wrap-faults``, and the restructure record's cell counts dropped for want of a committed
  script.
* Specification, interface, review tables (R1 to R40, with the grade's cases G1 to g7 and M1 to m8), verification
  plan, integration notes and release notes.
* The 1.25 GHz grade. Its constraints hold every period and budget as a variable of one file. Both levels are laid out
  anew in the released die and pins with the grade's correlated extraction, useful skew within sign-off's port skew,
  named placement regions, a named hold buffer and a leakage recovery stage. Its sign-off configurations have budgets,
  faults and the frozen table against release 1.2's top, and its hand-off views carry the module names.
* Release 2.1 of the grade. The top's cones are restructured by one patch on release 1.2's patched sources
  (credit_held and queue_nonempty registered, pointers, counts and occupancy formed ahead, the counters' look-ahead
  flags), and the late clocks are taken back. The credit register's hold is its early clock and one fixed delay cell.
  Each stagger group's scan enable is a planned tree (setup at capture SS of at least +787.0 ps on every scan-enable
  path), and 111 spare cells stand in three regions with their flops on the chains. The flow's port reference comes
  from sign-off's register set (``own-1250-port_reference``, within 3.9 ps). The grade has setup of +17.7 ps and hold
  of +5.5 ps at the top, +16.6 ps and +9.0 ps at the partition, and 1,099 hold cells in the partition.
* The counter clear's gap between flat timing and sign-off, traced to another path in sign-off's table and to the
  test clock muxes' inputs (+73.5 ps flat and +84.3 ps in a session as sign-off's on release 2.1's layout, from
  ``make own-1250-flat_timing`` and ``make own-1250-counter_clear``).
* The RC correlation of the layout's extraction to sign-off's, net by net (``scripts/rc_compare``), and its factors in
  the grade's stages.
* Release 1.2's die bypass: the RTL and bench patches in eco/, the patched top's synthesis, the ECO stage on release
  1.1's routed top, its own sign-off configuration with the frozen table, and equivalence of the ECO'd netlist to the
  patched RTL.
* Murphi models of the tile store's versioning rules and clear numbers (``make model``), with seven fail variants, six
  of them covered by bench tests.
* Proofs of release 2.1's restructure of the grade's top (``make formal-grade``, in CI): the invariants of
  credit_held, queue_nonempty and the counters' flags by induction, and the grade's top equal to release 1.2's by
  induction over every register pair, each seen to fail on a planted fault.
* Full RTL of both levels, with the changes after the first freeze recorded in the specification's RTL freeze section.
* Reference model and the self-checking bench (12 sign-off runs, with each reset alone and together at its minimum
  length, first accesses after each reset and random-start runs in the project's builds), at both periods.
* Constraints in the func, shift and capture modes at both levels of both grades.
* Synthesis, floorplan at 54% of the routed cells, power grid, scan insertion, placement, clock trees with balanced
  shift edges and a scan clock trunk at the top, routing, hold repair on the routes with the kit's delay cells, an ECO
  stage on the routed layout that trims the shift edges and repairs timing, and GDS of both levels.
* Equivalence of the synthesized and placed netlists to the RTL.
* The project's own scripts on both grades, each seen to fail on a bad input: scan shift simulation of every chain,
  four-state reset check, flat timing in func and shift, stagger, IR at 1.25 times peak in both modes with IR maps,
  SLVT share and leakage recovery, floorplan, chain and cell class checks, the RC comparison, and the reports of clock
  insertion and skew and of hold cells by interface.
* The hand-off views of both grades (``make handoff``, inside ``make signoff``).
* CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at both levels of release 1.2, ``--only
  lock,design,bench,mutants`` on the ECO configuration and on hzf_top_1250 (the bench at 800 ps), ``--only
  lock,design,bench`` on hzf_top_1250_eco and ``--only lock,design`` on hzf_part_1250. It also runs release 2.2's
  proofs, the grade's counter wrap and lockstep tests, the grade's proofs, the four-state reset check on the released
  and on the patched RTL, all four levels' flow through placement, equivalence of the partition's placed netlist, early
  sign-off of all four on their placed DEFs, and the floorplan, scan, shift-simulation and SLVT checks. CI leaves the
  mutants of hzf_part_1250 to make signoff, because the partition's RTL is release 1.2's and its draw gives the same 50
  mutants with the same verdicts as hzf_part's, which CI runs. With four threads the grade top's mutants add 253 s to
  its function checks (334 s against 81 s), and the partition's would add about 145 s more.

Open or left as they are
~~~~~~~~~~~~~~~~~~~~~~~~

* Release 2.2's ECO routes 237 nets again at sign-off against its own bound of 230, which left out the nets that the
  incremental route moves beside the change, so hzf_top_1250_eco is not signed off. No layout that routes fewer nets
  was tried.
* The grade's tops keep input hold beyond the 5 ps margin above the aim of 15 ps: release 2.1 up to 28.8 ps
  (route_out_credit, then scan_en, link0, the scan inputs and s_axi), release 2.2 up to 30.1 ps on the same ports,
  since its ECO moves no cell of release 2.1. The repair pads a port with whole delay cells of 10 to 40 ps at FF, and
  the grade's flow has no stage that takes the surplus back, as the compact top's hold trim does. Release 1.2's inputs
  keep up to 60.8 ps of surplus (scan_en in capture), since its flow's port reference differs from sign-off's.
* Release 2.2's flat hold reads +4.8 ps in func at FF on its ECO's path from status_queue_busy into status_queue_empty
  (aim +5 ps, sign-off at the top +5.5 ps), because the ECO repairs hold to release 1.2's ECO margin of 0 ps.
* Release 1.2's top reads its 20 worst setup endpoints at func SS up to 25.8 ps below sign-off (mean -16.5 ps), and its
  worst setup is the credit port into u_output.credit_pulse at +12.6 ps, six buffers and a hold cell from its pin.
  Release 1.2 has no setup aim beyond the limit of 0.
* Release 1.2's partition hold margin is +8.0 ps (shift and capture, FF). The grade's partition pads no end that meets
  its hold margin, so 270 of its ends in func (41 in shift, 133 in capture) keep under 15 ps of hold at FF.
* The bench's probe at the partitions' test requests runs only in the project's own build of the patched sources
  (``make bench-eco``, outside CI), because sign-off's bench may not reach inside the design.
* Paths between the two core trees (groups A and B) have only the core_clk port buffer in common and carry both trees'
  derates.
* Mutants survive within the bars. The window read enable's corner term and its 'valid & window' term stuck at 1 and a
  write clock gate held enabled change only macro pins that the sign-off bench may not reach, and the project's bench
  builds catch all three with their macro probes. At release 1.2's top, bit 22 of a kept counter needs 4,194,304 kept
  chunks, past a run's time. At the grade's top, die 3's dropped increment is stuck at 1 in the high half's carry. The
  counter wrap test catches both, outside sign-off's draw, and the grade's one is a fault of its sign-off (``make
  counter-wrap-faults``). The epoch's reset value is held to be equivalent by an assertion of the project's bench
  (section Release 1.0, Mutants that survive).
* The sign-off bench misses a fault planted in the grade's occupancy count (one too few released where two chunks leave
  with none accepted), which the grade lockstep test catches. The mutants' draw puts no mutant in that count.
* Sign-off's DRC samples windows of the larger dies, the kit has no antenna rules and no LVS deck (sign-off traces the
  metal to the cells' pins), and the netlists with supply pins have not been run through LVS.
* The IR and power figures and the register-file paths rest on the typical-only macro views and are estimates.
* The tops' early sign-off runs on their placed DEFs, since the timer can't read the layout tool's database (schema
  revision 0.139 against 0.129).
* The message model's variant messages_wrap has no bench test, because the interface rules out chunks 256 clears from
  the applied one, and the bench does not sweep the core to AXI paths cycle by cycle.

Release 3.2
-----------

Release 3.2 corrects the register slave's reset in every top. s_axi_bvalid and s_axi_rvalid were reset only through
axi_rst_n's synchronizer, so a waiting response stayed valid at the assertion of the reset and at the first two axi
edges of it (the first edge in the test modes), and a transaction taken at the edge before the reset could raise its
valid inside the reset, against AXI's rule that a slave drives both low during reset. Each valid is now its response
register masked by the axi_rst_n pin, in rtl/ and so in the sources of every release, and the functional constraints
declare the path from the pin to the two valids false, with the reason that the testbench asserts. The test
``tests/axi_reset_tb.sv`` drives the reported case at the ports, in func and in the test mode, on rtl/ and on the
sources of releases 1.2, 2.1 and 2.2 (``make axi-reset``), and fails on the slave without the mask (``make
axi-reset-fault``).

The partitions are unchanged and came out byte for byte as in release 3.1. Every top was laid out again:

* Release 1.1's top, in its released die, now takes release 1.2's pins from the committed pin script, since the pin
  placer had moved them with the new netlist. Release 1.2's die bypass is again the ECO on it.
* Release 2.1's top is laid out anew in its die and pins.
* Release 2.2's top is now a functional ECO on release 2.1's routed top, with release 1.2's ECO stage: the metal-only
  change names nets of release 2.1's former netlist, and release 2.2's top laid out anew from its sources missed setup
  by 127.7 ps on the release count into the occupancy counter. The metal-only change's rules and scripts are kept in
  ``eco/metal_change/``, outside the build and CI; they run at commit 0a4bc08.
* The compact top is laid out anew in its outline, pins and bumps. Its hold trim check now allows 0.05 ps, as its setup
  check does, because the routed extraction moved a path that the trim had not touched by 0.0007 ps.

The attempts and the problems that the new layouts showed are in the record "AXI reset of the register slave". One
``make -j 2 signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit e0d0188 with an empty build folder (run
"Release 3.2 sign-off") built the seven levels to GDS, ran the benches, proofs and tests, wrote the hand-off views,
ran sign-off on every level and ran the project's scripts.

Sign-off gave SIGNOFF PASS at hzf_part (29 checks passed), hzf_top_eco (31), hzf_part_1250 (29), hzf_top_1250 (31),
hzf_part_compact (29) and hzf_top_compact (31). At hzf_top_1250_eco it failed its goals check: the ECO routed 237
nets again against its own bound of 230, which had counted only the patch's own nets and not those that the
incremental route moves beside them. The make stopped there. The miss was listed in signoff/pending with its cause
(commit 0617e16), the bound was kept, and the compact levels' sign-off, hzf_top_1250_eco's again (SIGNOFF OPEN, 30
checks passed, goals open) and the project's scripts ran on the same build. Every script of the project passed except
the port reference check on the compact top, where link0's hold in shift and capture at FF reads 5.4 ps apart from
sign-off against the check's 5 ps (signoff/pending). The release bars were not judged.

.. list-table:: Release 3.2 against release 3.1, each top (sign-off's whole runs and the project's scripts)
   :header-rows: 1

   * - Figure
     - Release 1.2's top
     - Release 2.1's top
     - Release 2.2's top
     - Compact top
   * - setup at func SS, 3.1 / 3.2
     - +44.6 / +12.6 ps
     - +22.1 / +17.7 ps
     - +20.6 / +16.2 ps
     - +24.6 / +31.2 ps
   * - hold, worst mode and corner, 3.1 / 3.2
     - +13.9 / +13.3 ps
     - +6.7 / +5.5 ps
     - +6.7 / +5.5 ps
     - +6.5 / +5.1 ps
   * - power at the workload with the partitions, 3.1 / 3.2
     - 171.8 / 171.8 mW
     - 188.6 / 188.5 mW
     - 188.7 / 188.6 mW
     - 172.6 / 172.5 mW
   * - hold cells in the top, 3.1 / 3.2
     - 1,127 / 1,215
     - 565 / 508
     - 565 / 509
     - 552 / 470
   * - input hold beyond the 5 ps margin, worst group, 3.1 / 3.2
     - 39.1 / 60.8 ps (surplus)
     - 17.9 / 28.8 ps
     - 17.9 / 30.1 ps
     - 13.9 / 35.8 ps
   * - flow against sign-off, 20 worst endpoints, 3.1 / 3.2
     - 17.6 / 25.8 ps below
     - 11.0 / 9.7 ps
     - 11.0 / 9.8 ps
     - 12.6 / 9.1 ps

Release 1.2's top and the grade's tops lost setup and input hold margin with their new layouts, within the limits but
not within every aim; signoff/pending holds the misses with their causes.

Release 3.1's layouts stay buildable from a clean checkout of commit ad43a12 with ``make -j 2 signoff
SIGNOFF_RECORD=--release`` into an empty build folder (run "Release 3.1 sign-off"), which also rebuilds the earlier
releases' tops as they were released.

Release 3.1
-----------

Release 3.1 is a power revision of the compact derivative. It keeps release 3.0's outline, pins, bumps, RTL and
function, and lays both compact levels out again under the same level names, hzf_part_compact and hzf_top_compact,
with fixes at the causes that the record "Causes of the compact partition's hold cells and power" found from release
3.0's reports:

* Both compact levels read their constraints before the global route as well as on the wires. With them only on the
  wires the router found no clock nets and routed the trees as signal nets, which spread the partition's core clock
  over 59.2 ps at SS at the registers, against 11.9 ps in release 1.2.
* The partition puts each write clock gate of the tile store on the rows past its macro's end, beside the write clock
  pin. Six of eight had stood below the macro row and brought the write clocks up to 42 ps late.
* The partition's hold repair aims at 9 ps, from the measured gap of 3.0 ps between flat timing and the block alone and
  0.7 ps of sign-off below the flow, in place of release 1.2's 10 ps. Its routed extraction is scaled by net size as
  sign-off reads it, and its setup repair and recovery aim at 25 ps in place of 30.
* The top's inputs take 2 ps of input margin in place of 6, and a stage after the leakage recovery trims the inputs'
  hold: it removes a delay cell, or steps it down a size, where every path through the cell keeps the 6.5 ps margin.

The settings and what each was derived from are in the specification (section Compact derivative). The attempts are in
the record "Compact partition of release 3.1": three partition layouts that met the utilization floor and one at a
density of 0.80 that did not, and six top layouts. The partition's abstract keeps release 3.0's size and pin shapes,
which ``make signoff`` checks against ``signoff/hzf_part_compact.abstract.txt``, and the top's ports stay frozen against
release 2.2's.

One ``make -j 2 signoff SIGNOFF_RECORD=--release`` from a clean checkout of commit ad43a12 with an empty build folder
(run "Release 3.1 sign-off") built the seven levels to GDS, wrote their hand-off views, judged each level with
``signoff run --release`` and ran every script of the project on every routed layout. Every level gave SIGNOFF PASS
with nothing open (hzf_part 30 checks passed, hzf_top_eco 32, hzf_part_1250 30, hzf_top_1250 32, hzf_top_1250_eco 32,
hzf_part_compact 30, hzf_top_compact 32), every fault of the project was caught and every recorded figure matched. The
compact levels' figures had been recorded by their whole sign-off runs on the working build at the same layouts.

.. image:: images/hzf_part_compact_hold_cells_3_0.png
   :width: 49%
.. image:: images/hzf_part_compact_hold_cells.png
   :width: 49%

Hold cells (red) and write clock gates (blue, joined to their macros) of the compact partition in release 3.0 (left,
3,174 hold cells, drawn by ``scripts/hold_cell_map`` from ``make layout-hzf_part_compact`` at a3178c9) and in release
3.1 (right, 856, ``make doc-pictures-compact``).

.. list-table:: Release 3.1 against release 3.0 (sign-off's whole runs and the project's scripts on the same layouts)
   :header-rows: 1

   * - Target
     - Aim
     - Release 3.0
     - Release 3.1
   * - hold cells, compact partition
     - at most 1,500
     - 3,174
     - 856
   * - power at the workload (TT), top with partitions
     - at most 171.8 mW
     - 173.9 mW (partition 40.214 mW)
     - 172.6 mW (partition 39.885 mW), open
   * - input hold beyond the 5 ps margin, worst group
     - at most 15 ps
     - 23.0 ps (link0), seven groups over
     - 13.9 ps (link0 in shift), none over
   * - flow against sign-off, 20 worst setup endpoints at func SS
     - within 10 ps
     - partition up to 11 ps, top 5.4 ps
     - partition 13.3 ps, top 12.6 ps, open
   * - setup at func SS, partition / top / flat
     - at least +15 ps
     - +27.4 / +38.6 / +30.2 ps
     - +28.1 / +24.6 / +27.4 ps
   * - hold in every mode and corner, partition / top / flat
     - at least +5 ps
     - +11.6 / +6.9 / +6.7 ps
     - +9.3 / +6.5 / +6.8 ps
   * - routed utilization, partition
     - at least 65%
     - 67.7%
     - 65.0%
   * - die, partition / top
     - as in release 3.0
     - 8,405 / 48,921 um2
     - 8,405 / 48,921 um2
   * - IR at 1.25 x peak, func, worse rail, partition / top
     - at most 0.6% / 2.4%
     - 0.309% / 1.254%
     - 0.316% / 1.241%

Three aims stay open in signoff/pending, each with its best figure and cause. The power: the compact partition routes
156,383 um of signal wire against release 1.2's 141,256 um, around its macro row, and a density that shortened it left
the routed partition under the floor. The flow against sign-off: the partition's region test ends run long on M6, which
sign-off reads about 10% heavier than the flow's table by net size, and the top's scan inputs and counters, where
sign-off reads the clock buffers about 6% slower, as on the grade's top.

Release 3.0 stays buildable from a clean checkout of commit a3178c9 with ``make -j 2 signoff
SIGNOFF_RECORD=--release`` into an empty build folder (run "Release 3.0 sign-off"); its compact levels are the layouts
of that commit, and ``make layout-hzf_part_compact layout-hzf_top_compact`` there gives them alone. Releases 1.2, 2.1
and 2.2 stay as released: this release's shared scripts changed only behind settings of the compact levels, and their
DEFs, netlists and GDS came out byte for byte as at a3178c9.

Release 3.0
-----------

Release 3.0 is the compact derivative, for a cost-reduced I/O die with less room for the block. It carries release
2.2's function (die bypass, STATUS idle and idle_present) at 1.125 GHz in a die of 279.612 x 174.960 um (48,921 um2,
14% less than 56,888 um2), around partitions of 113.616 x 73.980 um placed at 65% utilization. Both levels are laid
out anew from synthesis with the 1.25 GHz grade's flow improvements at 888.8 ps, and the derivative changes no RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sources
     - Die, locked goal
   * - hzf_part_compact
     - hzf_part from ``rtl/`` as released
     - 113.616 x 73.980 um (8,405.3 um2), at most 8,500 um2
   * - hzf_top_compact
     - hzf_top from release 2.2's status sources, so STATUS idle is made in RTL
     - 279.612 x 174.960 um (48,921 um2), at most 49,500 um2

The ports, pin sides, layers and order are release 2.2's, and the pins are mapped onto the compact edges. The bump
rule gives 6 x 4 bumps, as on the released die, and the released strap widths and pitches hold at both levels. The
clocks, port budgets, scan architecture, stagger groups and IR shares are those of release 1.2, and the bench is
release 2.2's at 888.8 ps. The rules are in the specification (section Compact derivative), the review in C1 to c4,
the tests in the verification plan (section Compact derivative (release 3.0)), and what changes for the integrator in
the integration notes (section Changes in release 3.0). The floorplan trials are in the record "Compact floorplan".

One ``make -j 2 signoff SIGNOFF_RECORD=--release`` from a clean checkout of commit a3178c9 with an empty build folder
(run "Release 3.0 sign-off") built the seven levels to GDS, wrote their hand-off views, judged each level with
``signoff run --release`` and ran every script of the project on every routed layout. Every level gave SIGNOFF PASS
with nothing open (hzf_part 30 checks passed, hzf_top_eco 32, hzf_part_1250 30, hzf_top_1250 32, hzf_top_1250_eco 32,
hzf_part_compact 30, hzf_top_compact 32), every fault of the project was caught and every recorded figure matched. The
compact levels' figures had been recorded by their whole sign-off runs on the working build at the same layouts, since
a release run can't record.

.. list-table::
   :header-rows: 1

   * - Target
     - Aim
     - hzf_part_compact
     - hzf_top_compact
   * - die area
     - at most 8,500 / 49,500 um2 (locked)
     - 113.616 x 73.980 um, 8,405 um2
     - 279.612 x 174.960 um, 48,921 um2, 1.60:1
   * - routed utilization
     - at least 65%
     - 67.7%
     -
   * - setup at func SS (flat between registers at the top)
     - at least +15 ps
     - +27.4 ps
     - +38.6 ps (flat +30.2 ps)
   * - hold, every mode and corner (flat at the top)
     - at least +5 ps
     - +11.6 ps
     - +6.9 ps (flat +6.7 ps)
   * - input hold beyond the 5 ps margin
     - at most 15 ps
     -
     - 23.0 ps on link0 at the worst (open)
   * - flow against sign-off, the top's 20 worst setup endpoints at func SS
     - within 10 ps
     -
     - 5.4 ps at most, mean +1.8 ps
   * - IR at 1.25 x peak, func / shift, worse rail
     - at most 0.6% / 2.4%
     - 0.309% / 0.171%
     - 1.254% / 0.487%
   * - sign-off IR at the workload, worse rail
     - at most 0.48% / 1.92%
     - 0.217%
     - 1.072%
   * - power at the workload (TT)
     - at most 171.8 mW
     - 40.2 mW
     - 173.9 mW, partitions included (open)
   * - SLVT share
     - at most 35%
     - 2.9%
     - 2.6%
   * - chains, stagger at SS / FF
     - within 10%, at least 1.0 ns
     - 8 x 507 to 508
     - 329, 329, 329 (A), 309, 309, 308 (B); 1079.1 / 1129.4 ps
   * - latency, chunk and update rates
     - at most 11 cycles, 100%, 100%
     -
     - 9 cycles, 100%, 100%
   * - placed cells
     - at most 44,000 / 26,000
     - 21,267
     - 10,828 (111 spare cells)
   * - mutants all / control
     - sign-off's bars
     - 100% / 95%
     - 90% / 95%

The top's ports equal release 2.2's, which sign-off's frozen check shows with the ports alone kept against release
2.2's routed top. Two aims stay open in signoff/pending: the compact top's power, because the denser partitions carry
3,174 hold buffers against release 1.2's 1,109, and its inputs' hold surplus, from the repair's whole delay cells.

Releases 1.2, 2.1 and 2.2 stay as released and are rebuilt unchanged. Release 1.2 is the layout of commit 10c3a5d
and is rebuilt and signed off from a clean checkout of its last commit, 906636b, with ``make signoff``. Release 2.1
is rebuilt from a clean checkout of 61d124f and release 2.2 from a clean checkout of 75a98f4, each with
``make -j 2 signoff``. Every rebuild starts from an empty build folder. This release's ``make signoff`` builds all
three beside the derivative, and in the run "Release 3.0 sign-off" their DEFs, netlists and GDS came out byte for
byte as in the run "Release 2.2 sign-off".

Release 2.2
-----------

Release 2.2 changes the 1.25 GHz grade's top in metal alone, on release 2.1's routed die and its spare cells, as a
part whose base masks exist would be changed. It adds two STATUS bits for software:

* STATUS[10] idle is 1 when no chunk is inside the filter (input register, decode and descriptor registers, delay
  lines, gather register, output queue and a queue read in flight), as of the core cycle that ends at the edge at
  which the read address is taken. It lags the other STATUS flags by two core cycles and follows the core, not the
  AXI reset.
* STATUS[11] idle_present reads 1 on every STATUS read, and 0 on release 2.1 and release 1.2, so a driver can tell the
  revisions apart before it polls bit 10.

Every other cycle behaviour at every port stays release 2.1's. The function is ``eco/status_idle.patch`` on the grade's
sources, two proofs by induction (the changed top against release 2.1's with a monitor of STATUS loads, and the idle
property at its lag) and ``eco/bench_status.patch`` on the locked bench. The layout is the metal-only stage of
``make layout-hzf_top_1250_eco``: 53 spare pins move, 20 of the 93 spare gates and flops are used, no cell is added,
removed, moved or resized, and only Metal1 to Metal4 and V1 to V3 change, on 45 nets. The queue's term is sampled in
the east strip and crosses to the west group in one core cycle through two spare buffers, and both bits enter the
read mux on its CHECKER terms. The rules are in the specification (section Release 2.2: STATUS idle), the fields in
the interface specification (Registers), the review in E1 to e8, the tests and proofs in the verification plan
(section STATUS idle (release 2.2)), and what changes for the integrator in the integration notes (section Changes in
release 2.2). The attempts are in the record "Metal-only change of the grade's top".

One ``make -j 2 signoff`` from a clean checkout of commit 75a98f4 with an empty build folder (run "Release 2.2
sign-off") built and signed off five levels, release 1.2's two, release 2.1's two and release 2.2's changed top
hzf_top_1250_eco, with SIGNOFF PASS at each (29, 31, 29, 31 and 31 checks passed) and every script of the project
passing (6,616 s, exit code 0). The frozen check of the changed top against release 2.1's routed top passed: ports,
pins, pin order, outline, placement, base layers with fill, clock tree, and Metal5 to Metal9 with V4 to V9 unchanged,
0 cells added, removed, moved and resized, 45 nets routed again against the bound of 46. ``signoff run --release``
then gave SIGNOFF PASS at all five with nothing open on the same build, hzf_part and hzf_top_eco on their second runs
after commit 1390d78 named release 1.2's top DEF among a partition fault's needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - hzf_top_1250, 2.1
     - hzf_top_1250_eco, 2.2
   * - sign-off setup slack, func SS / FF
     - +22.1 / +187.2 ps
     - +20.6 / +187.2 ps
   * - sign-off hold slack, worst mode at FF
     - +6.7 ps
     - +6.7 ps
   * - flat setup / hold between registers, func SS / FF
     - +20.8 / +6.8 ps
     - +20.8 / +6.8 ps
   * - the change's own paths at func SS, worst
     -
     - +20.6 ps (queue_nonempty's tap into the occupancy count)
   * - scan_en hold in capture at FF
     - +22.9 ps
     - +22.9 ps
   * - power at the workload (TT), sign-off IR at the workload
     - 188.6 mW, 1.008%
     - 188.7 mW, 1.008%
   * - static IR at 1.25 x peak, func, VDD / VSS
     - 1.075% / 1.129%
     - 1.075% / 1.129%
   * - stagger, SS / FF
     - 1085.7 / 1139.4 ps
     - 1085.6 / 1139.4 ps
   * - bench at 800 and 888.8 ps
     - 100% / 100% / 9 cycles
     - 100% / 100% / 9 cycles
   * - mutants, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

What 2.2 leaves open stands in signoff/pending as the project's own rows:

* scan_en keeps 17.9 ps of hold beyond its need in capture at FF. Its one delay cell gives 34.5 ps at FF, so a bypass in
  metal would leave about -11.6 ps and was not made. The substitute in metal that was not tried is described
  in section Figures of the releases in production, Open or left as they are.
* The flow reads the changed top's 20 worst setup endpoints at func SS up to 11.0 ps from sign-off (mean +2.4 ps), for
  release 2.1's reason.

Weaknesses that stay listed:

* The spare flops that now carry idle's terms take functional data in capture, so test patterns must come from
  release 2.2's netlist.
* The tap on queue_nonempty costs the occupancy count's path from the east strip 8.3 ps at sign-off (+28.9 to
  +20.6 ps). No branch of that net is farther from the spare groups' reach, since the net drives its five loads from
  one buffer.
* The scan_en delay cell's figure is the project's check's, because sign-off reports no single cell's delay.

Releases 1.2 and 2.1 came out of the same run byte for byte as in the run "Release 2.1 sign-off". Release 2.1 is
rebuilt and signed off from a clean checkout of 61d124f with ``make -j 2 signoff``, and release 1.2, the layout of
10c3a5d, from a clean checkout of its last commit, 906636b, with ``make signoff``; this tree builds both beside
release 2.2.

Release 2.1
-----------

Release 2.1 is the next release of the 1.25 GHz grade, the levels hzf_part_1250 and hzf_top_1250. It keeps the
grade's levels, locked limits, die, ports, pins, outline and function, and fixes the margins that release 2.0 left
under the grade's aims at their causes:

* The grade's top RTL is restructured by one patch on release 1.2's patched sources. credit_held and queue_nonempty
  become registers, the queue count, both pointers, the credit count and the intake's occupancy count are formed
  ahead of the late signals that choose them, and each counter's low half keeps a registered all-ones flag for its
  high half's carry. Proofs by induction show the added registers' invariants and the grade's top equal to release
  1.2's in every cycle.
* The late clocks that release 2.0 gave the occupancy count and the counters are taken back. The credit register keeps
  its clock one tree level early, and the rest of its hold is one fixed delay cell (HB4xp67) kept by every repair.
* Each stagger group's scan enable is a planned buffer tree, built after scan stitching and kept by every repair, with
  group B's scan-enable register on group A's enable gate.
* The top carries 111 spare cells in three regions, their flip-flops on the top's chains.
* The grade top's flow times the layout as sign-off does: each input of a gate on its own, port budgets counted from
  sign-off's reference register for each mode and corner, constraints read after the wires, and the routed extraction
  scaled by net size. Its setup margin is 26 ps, and hold is repaired on the routed wires alone, to 6.5 ps between
  registers and 6 ps on inputs.
* The grade's partition repairs hold only on ends under its margin.

The rules are in the specification (section Speed grade at 1.25 GHz, from Registers of release 2.1 to Flow margins of
release 2.1), the review in M1 to m8, the tests and proofs in the verification plan (section Speed grade at 1.25 GHz),
and what changes for the integrator in the integration notes (section Changes in release 2.1). Which tool runs each
step is given in Tools, section Steps.

One ``make -j 2 signoff`` from a clean checkout of commit 61d124f with an empty build folder (run "Release
2.1 sign-off") built release 1.1's levels, the ECO into release 1.2's top and the grade's two levels, and gave
SIGNOFF PASS at hzf_part (29 checks passed), hzf_top_eco (31), hzf_part_1250 (29) and hzf_top_1250 (31), and
every script of the project passed on both grades' layouts (4,242 s, exit code 0). ``make formal-grade``, the counter
wrap test, the grade lockstep test and ``make bench-grade`` at 800 and 888.8 ps ran in the same tree: each proof
passed, both tests passed, and every bench run passed at both periods with latency 9 cycles and chunk and update rates
of 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - hzf_part, 2.0
     - hzf_part, 2.1
     - hzf_top, 2.0
     - hzf_top, 2.1
   * - sign-off setup slack, func SS / FF
     - +17.9 / +139.5 ps
     - +16.6 / +142.1 ps
     - +9.7 / +178.7 ps
     - +22.1 / +187.2 ps
   * - sign-off setup slack, shift / capture at SS
     - +70.5 / +70.5 ps
     - +70.1 / +70.1 ps
     - +361.4 / +81.5 ps
     - +387.5 / +387.5 ps
   * - scan-enable paths at capture SS: port into the registers / hand-over / trees' endpoints
     -
     -
     - hand-over +81.5 ps
     - +1201.8 ps / +996.3 ps / +787.0 ps
   * - scan-enable trees, insertion from the register's clock at SS, group A / B
     -
     -
     -
     - 439.0 to 577.2 / 582.7 to 770.5 ps
   * - sign-off hold slack, worst mode, SS / FF
     - +32.8 / +11.4 ps
     - +23.4 / +9.0 ps
     - +39.0 / +2.6 ps
     - +22.4 / +6.7 ps
   * - route_out_credit, setup at func SS / hold in shift and capture at FF
     -
     -
     - +37.0 / +2.6 ps
     - +37.3 / +12.5 ps
   * - flat setup between registers, func SS
     -
     -
     - +17.6 ps
     - +20.8 ps
   * - counter clear, flat timing / session as sign-off's, func SS
     -
     -
     - +44.8 / +55.2 ps
     - +73.5 / +84.3 ps
   * - flow against sign-off, the top's 20 worst endpoints at func SS
     -
     -
     - 11.8 ps
     - 11.0 ps
   * - flow against sign-off, worst input group's hold at FF
     -
     -
     - 31.0 ps (link0, shift)
     - 3.6 ps
   * - stagger of the shift edges, SS / FF
     -
     -
     - 1052.0 / 1123.6 ps
     - 1085.7 / 1139.4 ps
   * - power at the workload (TT)
     - 43.6 mW
     - 43.5 mW
     - 188.6 mW
     - 188.6 mW
   * - static IR at 1.25 x peak, func, VDD / VSS (estimate)
     - 0.277% / 0.213%
     - 0.277% / 0.213%
     - 1.086% / 1.154%
     - 1.075% / 1.129%
   * - placed cells, cell area
     - 19,351, 3,008.5 um2
     - 18,932, 2,976.2 um2
     - 11,255, 1,448.6 um2
     - 10,987, 1,450.7 um2
   * - hold cells, SLVT share
     - 1,515, 0.4%
     - 1,099, 0.4%
     - 1,090, 4.1%
     - 565, 5.1%

Release 2.0's figures are those of its own release record. The flow's port reference of release 2.0 was read on its
routed top after the release (run "Port reference of the grade's top"), and its counter clear figures in the run
"Counter clear in flat timing and sign-off". Release 2.1's counter clear figures come from ``make own-1250-flat_timing``
and ``make own-1250-counter_clear`` on the build of the run "Release 2.1 sign-off".

What 2.1 closes, against release 2.0's rows in signoff/pending and its listed weaknesses:

* The top's setup at func SS, +9.7 ps in release 2.0 on u_output.credit[6] into u_output.write_pointer[6], is
  +22.1 ps against the aim of +15 ps (u_part1.scan_in[3] from scan_in[11]), with no late clock on the top.
* The top's hold, +2.6 ps on route_out_credit in shift and capture at FF, is +6.7 ps at its worst (a scan hop in the
  counters, FF) against the aim of +5 ps, and route_out_credit keeps +12.5 ps.
* The scan enable's hand-over into group B's register keeps +996.3 ps at capture SS, against +81.5 ps in
  release 2.0 and the aim of +600 ps on the scan-enable paths. The capture mode's own figure, +387.5 ps, is
  set by the test ports' budget, as in shift.
* The grade's partition has 1,099 hold cells against release 2.0's 1,515 and the aim of at most 1,250.
* The counter clear's 80 ps between flat timing and sign-off is traced. Sign-off's row of +125.1 ps was core_rst_n
  under its own bound, sign-off reads the clear itself at +55.2 ps on release 2.0's layout, and the flat session now
  times each input of the test clock muxes on its own, as sign-off does.
* The inputs' hold beyond their need at the binding mode and corner, counted above the 5 ps margin for the groups
  that carry hold cells, is 0 ps (chunk_in, link0), 7.5 ps (route_out_credit), 9.4 ps (link1), 10.3 ps (link2),
  12.1 ps (s_axi), 13.1 ps (link3), 13.3 ps (scan_in) and 17.9 ps (scan_en), within the aim of 15 ps on every group
  but scan_en (below). Release 2.0's inputs kept a median of +43.8 ps of hold at FF.

Release 2.1's tree still builds release 1.2 (``make layout-hzf_part layout-hzf_top_eco``), and in the run "Release 2.1
sign-off" its DEFs, netlists and GDS came out byte for byte those of a clean build of release 1.2's commit. The
grade's levels in this
tree are release 2.1's, so release 2.0 is rebuilt only from its own commit. Release 2.0 is the layout of commit
f4d00c5, and its documents and records stand at commit 5b3a77e, the last before release 2.1's changes. It is rebuilt
and signed off from a clean checkout of f4d00c5 with ``make -j 2 signoff``, with an empty build folder. Release 1.2 is
the layout of commit 10c3a5d and is rebuilt and signed off from a clean checkout of its last commit, 906636b, with
``make signoff``, with an empty build folder. Release 2.1 is rebuilt from a clean checkout of 61d124f with
``make -j 2 signoff``.

What 2.1 leaves open stands in signoff/pending as the project's own rows, which sign-off does not judge:

* The flow reads the top's 20 worst setup endpoints at func SS up to 11.0 ps from sign-off, against
  the aim of 10 ps.
* scan_en keeps 17.9 ps of hold beyond its need in capture at FF (+22.9 ps of slack), against the aim of at most 15 ps.

Weaknesses that stay listed:

* Which model of a test clock mux that takes one clock on two inputs is nearer the silicon was not checked. If inputs
  that switch together are the right model, sign-off reads the paths between axi_clk and core_clk about 11 ps
  optimistic in setup at SS and up to 25 ps in hold.
* The grade's partition pads no end that meets its hold margin, so more ends sit close to it: 270 (func), 41 (shift)
  and 133 (capture) ends under 15 ps of hold at FF in sign-off.
* The proofs leave out the partitions and queue memories, which both tops share as black boxes, and the scan chains,
  which placement stitches. The grade's netlists are held to the grade's RTL by sign-off's equivalence and RTL checks.
* The bench tests the reset lengths of release 1.2 in cycles, not the grade's minimum lengths (review R39).
* The spare cells are tied off and untested beyond their flip-flops' scan path.

The mutants of the grade's top run on the restructured RTL (27 of 30 and 19 of 20 control mutants caught). The
counter wrap test catches the mutant that survives the bench in the counters (die 3's dropped increment stuck at 1
in the high half's carry, which adds whenever the low half stands at all ones, fault counter_die3_carry_stuck of the
grade's sign-off and ``make counter-wrap-faults``), and release 2.0's survivor there (bit
22 of a kept count stuck at 0), and the lockstep test a fault in the
occupancy count that every bench run misses (verification plan, Speed grade at 1.25 GHz).

Release 2.0
-----------

Release 2.0 adds a speed grade at 1.25 GHz (core_clk 800 ps, axi_clk 625 MHz) for I/O dies binned at the faster rate,
and keeps release 1.2 at 1.125 GHz. The grade runs release 1.2's RTL, die bypass included, and drops into the same place:
the same die (301.0 x 189.0 um), ports, pin positions and pin order, bumps and power grid, and the same partition
outline (124.3 x 81.0 um). Both levels are laid out anew as the levels hzf_part_1250 and hzf_top_1250, from
constraints whose periods and budgets are variables of one file, with the layout's extraction scaled to sign-off's
(run "RC correlation on release 1.2"), scaled partition budgets, named placement regions for the top's occupancy
counter and queue control, useful skew within sign-off's port skew, one named hold buffer on the credit register, and
a leakage recovery stage that takes low and super-low threshold cells with setup to spare back to the regular
threshold. The grade's derivation, clocks and budgets are in the specification (section Speed grade at 1.25 GHz), its
review in R34 to R40 with the cases G1 to g7, its layout attempts in the run "Layout of the 1.25 GHz grade", and what
changes for the integrator in the integration notes (section The 1.25 GHz grade).

One ``make -j 2 signoff`` from a clean checkout of commit f4d00c5 with an empty build folder (run "Release 2.0
sign-off") built release 1.1's levels, the ECO into release 1.2's top and the grade's two levels, and gave SIGNOFF PASS
at hzf_part, hzf_top_eco, hzf_part_1250 and hzf_top_1250. The frozen check passed at hzf_top_eco (against release 1.1's
routed top) and at hzf_top_1250 (against release 1.2's top: ports, pins, pin order and outline), and every script of
the project passed on both grades' layouts. ``signoff run --release`` then gave SIGNOFF PASS at all four with nothing
open, with the grade's faults planted (a recovery swap that changes a footprint, the grade's constraints at the
released period, and the stagger's shift balance removed) and caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - hzf_part, 1.2
     - hzf_part, 2.0
     - hzf_top, 1.2
     - hzf_top, 2.0
   * - core_clk period
     - 888.8 ps
     - 800 ps
     - 888.8 ps
     - 800 ps
   * - sign-off setup slack, func SS / FF
     - +65.9 / +190.6 ps
     - +17.9 / +139.5 ps
     - +44.6 / +240.8 ps
     - +9.7 / +178.7 ps
   * - sign-off setup slack, shift / capture at SS
     - +117.3 / +117.3 ps
     - +70.5 / +70.5 ps
     - +410.3 / +410.3 ps
     - +361.4 / +81.5 ps
   * - sign-off hold slack, worst mode, SS / FF
     - +25.4 / +8.0 ps
     - +32.8 / +11.4 ps
     - +44.2 / +13.9 ps
     - +39.0 / +2.6 ps
   * - flat setup between registers, func SS
     - 
     - 
     - +38.1 ps
     - +17.6 ps
   * - stagger of the shift edges, SS / FF
     - 
     - 
     - 1082.2 / 1138.9 ps
     - 1052.0 / 1123.6 ps
   * - power at the workload (TT)
     - 39.8 mW
     - 43.6 mW
     - 171.8 mW
     - 188.6 mW
   * - static IR at 1.25 x peak, func, VDD / VSS (estimate)
     - 0.245% / 0.305%
     - 0.277% / 0.213%
     - 1.020% / 1.068%
     - 1.086% / 1.154%
   * - placed cells, cell area
     - 19,030, 2,977.9 um2
     - 19,351, 3,008.5 um2
     - 10,716, 1,402.0 um2
     - 11,255, 1,448.6 um2
   * - hold cells, SLVT share
     - 1,109, 1.5%
     - 1,515, 0.4%
     - 1,127, 8.9%
     - 1,090, 4.1%

The grade's capture setup at the top (+81.5 ps at SS) is the scan enable's hand-over from group A to group B, half a
scan clock period from u_scan_enable_a.scan_en_registered to u_scan_enable_b.scan_en_registered. The grade's slew and
timing repairs rebuilt group A's scan enable net as a chain of 18 buffers and a hold cell, 1.04 ns long, and left group
B's register at its far end, so the path kept +81.5 ps where release 1.2 keeps +746.6 ps. It meets sign-off's limit and is listed as a
weakness. Release 1.2's figures are those of its own release record, and they came out the same in this run.

What 2.0 leaves open stands in signoff/pending as the project's own rows, which sign-off does not judge. The grade's
top keeps +9.7 ps of setup (credit[6] into write_pointer[6]) against the grade's aim of +15 ps and +2.6 ps of hold in
shift and capture at FF (route_out_credit into credit_pulse) against the aim of +5 ps. The grade's partition meets both
aims (+17.9 and +11.4 ps). The flow reads the grade top's worst endpoint 11.8 ps above sign-off, from the clock network,
and the grade's inputs keep hold surplus (median +43.8 ps at FF), because the flow's port reference register is not
sign-off's. The mutants that survive are those of 1.2 and 1.1, listed below, since the RTL is the same.

Release 2.0's tree builds release 1.2 as well (``make layout-hzf_part layout-hzf_top_eco``), and its layouts came out
identical to a clean build of release 1.2's commit (DEF, netlist and GDS of hzf_part, hzf_top and hzf_top_eco, run
"Release 2.0 sign-off"). Release 1.2 is the layout of commit 10c3a5d, and its last commit is
906636b. It is rebuilt and signed off from a clean checkout of 906636b with ``make signoff``, with an empty build
folder. Release 2.0 is rebuilt from a clean checkout of its release commit with ``make -j 2 signoff``.

Release 1.2
-----------

Release 1.2 adds a per-die filter bypass, CTRL[7:4] (die_bypass), as a functional ECO on release 1.1's routed top. For
each chunk to which die d's bit applies, the top sends partition d no test request, so die d is never removed from it
(Windowren-HZF ports and registers, Routed chunk format and Registers). The partition, its RTL, layout, views and
sign-off are those of 1.1, and so are the top's ports, pins, outline, clock trees and power grid.

The top has no spare cells, so this is an all-layer ECO: new cells are placed in the free sites of the top's core and
their nets are routed on every signal layer. No cell of 1.1 moved or changed size. The released RTL, bench and
scripts are unchanged, so make still builds release 1.1's routed top, and the ECO starts from it. The RTL and bench
changes are patches in eco/, applied to copies. How the ECO works, with its attempts and figures, is in the run record
"Release 1.2 ECO of the top".

The whole sign-off gives SIGNOFF PASS at hzf_part and at the ECO'd top (configuration hzf_top_eco, with the locked
limits of hzf_top unchanged, a frozen table on 1.1's routed top and its own bounds) in the run "Release 1.2 sign-off",
from a clean checkout of commit 10c3a5d with an empty build folder, and every script of the project passes on the same
layouts. The frozen check passes with 331 cells added, 62 removed, none resized or moved and 631 nets routed again. The
release runs (``signoff run --release``) are listed in the same record.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - 1.1
     - 1.2
   * - sign-off setup slack, func SS / FF
     - +44.6 / +240.5 ps
     - +44.6 / +240.8 ps
   * - sign-off setup slack, shift and capture SS / FF
     - +410.9 / +749.2 ps
     - +410.3 / +749.3 ps
   * - sign-off hold slack, every mode, SS / FF
     - +38.5 / +13.9 ps
     - +44.2 / +13.9 ps
   * - flat hold between registers, func / shift at FF
     - +11.2 / +13.0 ps
     - +11.2 / +13.0 ps
   * - stagger of the shift edges, SS / FF
     - 1082.0 / 1139.4 ps
     - 1082.2 / 1138.9 ps
   * - power at the workload (TT), partitions included
     - 171.8 mW
     - 171.8 mW
   * - static IR at 1.25 x peak, func, VDD / VSS (estimate)
     - 1.018% / 1.068%
     - 1.020% / 1.068%
   * - SLVT share, placed cells, hold cells
     - 9.0%, 10,447, 1,124
     - 8.9%, 10,716, 1,127
   * - top scan chain 1 (scan_in[33])
     - 324 flops
     - 331 flops

The release 1.1 notes gave flat hold in shift at FF as +3.0 ps, inside partition 3. That figure was the worst path with
the top's ports (link3_valid into u_link_port3.part_valid, which sign-off times at +20.9 ps), printed by the flat timing
script under the name of the worst path between registers. The worst path between registers is +13.0 ps in 1.0, 1.1
and 1.2, so the margin was never given away and no clock change was made for it. The script now keeps the two apart.

Release 1.1 is the layout of commit d70f6f7, and its last commit is eba3f3a. It is rebuilt and signed off from a clean
checkout of eba3f3a with ``make signoff``. Release 1.2's tree builds it too, as ``make layout-hzf_top``, since the
ECO starts from it.

What 1.2 leaves open stands in signoff/pending as the project's own rows: the flow's setup figure for the top is 17.6 ps
below sign-off's (aim: 10 ps), and the top's inputs keep hold surplus at their binding corner. The bench's probe at the
partitions' test requests runs only in the project's own bench build (``make bench-eco``), because sign-off's bench may
not reach inside the design. The mutants that survive are those of 1.1, listed below. None lies in the changed modules.


Release 1.1
-----------

Release 1.1 hands over the same block as release 1.0, with the top's clock distribution and hold repair redesigned.
The RTL, the testbench, the partition's layout, the port budgets, the uncertainty and the derates are those of 1.0.
The whole sign-off of each level gives SIGNOFF PASS in the run "Release 1.1 sign-off", from a clean checkout of commit
d70f6f7 with an empty build folder, and every script of the project passes on the same layouts. The release runs
(``signoff run --release``) on commit dd81476, whose build inputs are those of d70f6f7, give SIGNOFF PASS at both levels
with nothing open (hzf_part 30 checks passed, hzf_top 31, every fault of the project caught).

What changed at the top:

* The scan clock reaches every clock mux over a trunk of BUFx12 clock buffers along the channels, from the scan port's
  buffer or from a clock inverter (INVx8) for group B, in place of the signal buffers that the repairs had put on its
  long nets. The shift insertion fell from 597 / 643 ps to 508 / 539 ps at SS (groups A / B).
* Hold is repaired on the global routes and on the extracted wires, not on the placement estimate, and no input is
  repaired beyond its budget. The kit's delay cells (HB1xp67 to HB4xp67) serve as hold cells.
* The top's hold cells fell from 2,512 to 1,124 (chunk inputs 890 to 236), its placed cells from 11,895 to 10,447,
  and its sign-off setup at func SS rose from +15.3 to +44.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure (hzf_top)
     - 1.0
     - 1.1
   * - setup slack, func SS / FF
     - +15.3 / +221.9 ps
     - +44.6 / +240.5 ps
   * - setup slack, shift and capture SS / FF
     - +370.8 / +756.1 ps
     - +410.9 / +749.2 ps
   * - hold slack, every mode, SS / FF
     - +37.8 / +14.6 ps
     - +38.5 / +13.9 ps
   * - flat hold across the hierarchy, func / shift at FF
     - +11.2 / +10.3 ps
     - +11.2 / +3.0 ps
   * - stagger of the shift edges, SS / FF
     - 1058.0 / 1157.6 ps
     - 1082.0 / 1139.4 ps
   * - clock insertion, mean, func SS (core_clk) / shift SS (A, B)
     - 398.2 / 597.4, 643.3 ps
     - 397.9 / 508.5, 538.9 ps
   * - hold cells, placed cells
     - 2,512, 11,895
     - 1,124, 10,447
   * - power at the workload (TT), partitions included / the top's own cells / its clock trees
     - 172.2 / 6.8 / 1.71 mW
     - 171.8 / 6.4 / 1.72 mW
   * - static IR at 1.25 x peak, func, VDD / VSS (estimate)
     - 1.020% / 1.071%
     - 1.018% / 1.068%
   * - SLVT share
     - 7.4%
     - 9.0%

The partition's figures are those of 1.0. What 1.1 leaves open (the first three stand in signoff/pending as the
project's own rows):

* The top's inputs keep hold surplus at their binding mode and corner (test modes at FF): one bit of each interface,
  timed on the layout's own extraction, keeps 39 ps (chunk input), 4 ps (credit input) and 16 to 26 ps (link inputs). The repair works on the global routes, and the delay cells
  come in steps of 10 to 40 ps at FF, and no stage takes surplus hold delay out again.
* The flow's own setup figure at the end of the ECO stage is +26.9 ps against sign-off's +44.6 ps, on the same link 3
  input path. The layout's extraction gives about 9% more wire capacitance than sign-off's.
* Flat timing across the hierarchy reads hold in shift at FF at +3.0 ps (limit 0, 1.0: +10.3 ps), inside partition 3
  from its verdict flop to a region store flop, a path between the partition's core and link clock pins, which the
  test modes clock over different branches (design review, R26).
* Paths between the two core trees (groups A and B) in func share only the core_clk port buffer, so they carry the
  derates of both trees (design review, R24).

Release 1.0 is commit 452965f. It is rebuilt and signed off from a clean checkout of that commit with
``git checkout 452965f`` and ``make signoff``, with an empty build folder.

Release 1.0
-----------

Release 1.0 hands over the hardened block ``hzf_top``, with its four ``hzf_part`` partitions, as signed off at commit
4b49b5b. The whole sign-off of each level gives SIGNOFF PASS in the run "Release 1.0 sign-off", from a clean checkout
with an empty build folder, in the func, shift and capture modes at SS, TT and FF. The release runs (``signoff run
--release``) on commit f26d0dd, whose build inputs are those of 4b49b5b, give SIGNOFF PASS at both levels with nothing
open (hzf_part 30 checks passed, hzf_top 31, every fault of the project caught), and every script of the project passes
on the same layouts.

What 1.0 signed off
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - hzf_part
     - hzf_top
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func SS / FF
     - +65.9 / +190.6 ps
     - +15.3 / +221.9 ps
   * - hold slack, every mode, SS / FF (worst mode)
     - +25.4 / +8.0 ps
     - +37.8 / +14.6 ps
   * - flat hold across the hierarchy, func / shift at FF
     - 
     - +11.2 / +10.3 ps
   * - stagger of the shift edges, SS / FF
     - 
     - 1058.0 ps / 1157.6 ps
   * - static IR at 1.25 x peak, func, VDD / VSS (estimate)
     - 0.245% / 0.305%
     - 1.020% / 1.071%
   * - static IR at 1.25 x peak, shift, VDD / VSS (estimate)
     - 0.094% / 0.116%
     - 0.463% / 0.411%
   * - power, func at the workload / shift (estimates)
     - 39.8 mW / 17.7 mW
     - 172.2 / 75.4 mW
   * - die, routed utilization
     - 124.3 x 81.0 um, 10,069 um2, 54.3%
     - 301.0 x 189.0 um, 56,888 um2
   * - placed cells
     - 19,030
     - 11,895
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The targets table of the README gives every figure by mode and corner with the run and commit that made it.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views of both levels in ``build/handoff/hzf_part/`` and ``build/handoff/hzf_top/`` from
the signed-off databases: GDS and DEF, a LEF abstract, Liberty at SS, TT and FF, the Verilog netlist and one with supply
pins, SPEF, self-contained SDC for func, shift and capture, the tester's scan chain description, the IR maps of both
rails in both modes, and a manifest with every file's checksum and the commit that built it. How each view is made is
in the integration notes (Windowren-HZF integration notes, Hand-off views). None of the views is committed.

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The register-file macros have typical views only. Paths through them are timed with 10% OCV against the cells' 5%,
  and their slack, the power figures and the IR figures are estimates. The IR analysis counts 3.5 mW for each macro
  at full rate, a figure of the specification that is itself an estimate, and counts gated write clocks as running.
* The macros have no layout of their own, so the GDS holds them as empty cells with their LEF pins.
* Sign-off checks DRC with the flow's KLayout deck, since the kit has no sign-off deck, and on the larger dies only a
  sample of the 10 um windows. It runs no antenna check, since the kit has no antenna rules. Its LVS traces the GDS's
  metal and vias to the cells' pins and extracts no device. The netlists with supply pins have not been run through
  LVS.
* The functional IR figure rests on the workload's busiest 128-cycle window, ranked by transitions rather than by
  power.
* Flat timing across the hierarchy judges the paths between registers. The top's port paths are judged by sign-off,
  whose port budgets count from the mean clock arrival over the top's own registers.
* The message model leaves out what the specification lists under "What the models leave out". Its variant
  messages_wrap has no bench test, because the interface rules out chunks 256 clears from the applied one.
* The bench does not sweep the paths between the core and AXI clocks cycle by cycle.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

Each level's mutants check passes its bars. These survive, with the reason that each stands:

* partition, ``corner_usable[corner]`` stuck at 1 in the window's read enable, and top, ``valid & window`` stuck at 1
  in partition 3's read enable: each adds macro reads whose data no port uses;
* top, partition 3's macro 5 write clock gate held enabled: it adds write clock pulses while the write enable is low.

  These three change only macro pins, which the sign-off bench may not reach. The project's bench builds bind a tile
  store probe and a macro clock probe to the macro pins, and each was seen to fail on a copy of the RTL with the
  matching fault (Windowren-HZF verification plan, Probes).
* top, bit 22 of a kept counter stuck at 0: it shows only after 4,194,304 kept chunks, about 100 s of simulation
  against the 20 s of a run.
* top, the epoch's reset value inverted: held to be equivalent. The epoch is only compared for equality between values
  counted from the same reset, and no test with its store-valid sample set reads a word that no sweep has written
  since the core reset. The tile store probe asserts that rule at every macro read of every run of the project's
  builds, and a copy of the RTL with the mutant passes every run with the probes on.

Open
~~~~

Nothing is open in sign-off: signoff/pending is empty and both release runs pass. Left as they are, with their
figures: the top's setup margin of +15.3 ps (func, SS), the partition's hold margin of +8.0 ps (shift and capture, FF),
and the top's 2,512 hold buffers at its input ports and scan hops (run record "Closure at the 54% outline").

Make targets
------------

The machine's ``signoff`` command is the project's sign-off and must be installed, together with the tools named in
Tools (section Steps), OpenROAD, Verilator and Python 3. Every result goes to build/, which is never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make check``
     - the test command of CI: function checks (mutants on release 1.2's configurations and the grade's top, the bench on release 2.2's, lock and design on the compact levels), the grade's and release 2.2's proofs, six levels through placement, equivalence, early sign-off, floorplan and scan checks
   * - ``make all``
     - both levels through placement, the partition's abstracts and the placed pictures
   * - ``make layout-hzf_part layout-hzf_top``
     - clock trees, routing, ECO, GDS and the partition's timing views (release 1.1's top)
   * - ``make layout-hzf_part_1250 layout-hzf_top_1250``, ``make grade-1250``
     - the 1.25 GHz grade's levels from synthesis to GDS and views, in the released die and pins
   * - ``make grade-pins-check``, ``make grade-pins-list``
     - the grade's committed pin scripts against release 1.2's routed layouts; renew them from those layouts
   * - ``make layout-hzf_top_eco``
     - release 1.2's top: the patched RTL's synthesis, the functional ECO on release 1.1's routed top, fill and GDS in ``build/hzf_top_eco/``
   * - ``make eco-sources``, ``make eco-frozen-list``
     - the patched copies of the RTL, bench and model in ``build/eco/src/``; the frozen check's exceptions renewed from the ECO's record
   * - ``make bench-eco``
     - the project's own bench build of the patched sources, with its probes (about ten minutes to build, outside CI)
   * - ``make bench-grade``
     - the same build of the grade's sources, every run at 800 and 888.8 ps in Verilator and in the four-state simulator, with the workload held to 9 cycles' latency and 100% chunk and update rates (about 12 minutes, outside CI)
   * - ``make counter-wrap``, ``make grade-lockstep``
     - the counters of release 1.2, of the grade and with a look-ahead carry through low-half wraps and clears; the grade's intake and output in lockstep with release 1.2's (2 s together)
   * - ``make counter-wrap-faults``
     - the counter wrap test on copies of the grade's sources with each counter fault of ``tests/faults``, every one of which must fail it (4 s)
   * - ``make axi-reset``, ``make axi-reset-fault``
     - the register slave's valids through an AXI reset at the top's ports, in func and in the test mode, on rtl/ and on the sources of releases 1.2, 2.1 and 2.2; the same test on rtl/ with the valids' mask removed, which must fail it (seconds)
   * - ``make layout-hzf_part_compact layout-hzf_top_compact``, ``make compact``
     - release 3.0's compact levels from synthesis to GDS and views, in their own outline with the released pins mapped onto it
   * - ``make own-compact``, ``make handoff-compact``, ``make doc-pictures-compact``
     - the project's scripts on the compact levels (``make own-compact-ir_peak`` for one check alone); their hand-off views; their routed pictures and the partition's congestion map
   * - ``make layout-hzf_top_1250_eco``, ``make status-frozen-list``
     - release 2.2's top: the patched RTL's synthesis, the functional ECO on release 2.1's routed top, fill and GDS in ``build/hzf_top_1250_eco/``; the frozen check's exceptions renewed from the ECO's record
   * - ``make status-sources``, ``make bench-status``, ``make formal-status``
     - release 2.2's patched sources in ``build/status_idle/src/``; its bench at 800 and 888.8 ps in Verilator and the four-state simulator (about 15 minutes); its two proofs (about 20 s)
   * - ``make own-1250-eco``
     - the project's scripts on release 2.2's top
   * - ``make handoff``, ``make handoff-1250``
     - the hand-off views of both grades and of release 2.2's top (or of the grade alone) in ``build/handoff/``, from the routed layouts (see the integration notes)
   * - ``make own``, ``make own-1250``
     - the project's own reset, stagger, flat timing, IR and clock tree scripts on the routed levels of release 1.2, or of the grade (with the grade's port reference, setup correlation, scan-enable trees and counter clear)
   * - ``make own-1250-counter_clear``, ``make own-1250-counter_clear_fault``
     - the counter clear at func SS in a session set up as sign-off's, on the grade's routed levels and sign-off's parasitics (15 s); the same on a SPEF with a misread unit, which must fail
   * - ``make signoff``
     - release 1.2's levels and the ECO, the grade's levels, release 2.2's top and the compact levels, each to GDS, the hand-off views, the whole sign-off of hzf_part, hzf_top_eco, hzf_part_1250, hzf_top_1250, hzf_top_1250_eco, hzf_part_compact and hzf_top_compact (``SIGNOFF_RECORD=--record`` renews the recorded figures) and every project script on those layouts (outside CI; ``-j 2`` runs two layouts side by side)
   * - ``make bench``
     - the 12 bench runs and two random-start runs of test=resets in Verilator, with the macro probes (``make sim`` in the four-state simulator)
   * - ``make model``
     - the Murphi models (needs Debian's rumur; not part of CI)
   * - ``make formal-grade``
     - the proofs of the grade's added registers and of the grade's top against release 1.2's, in ``build/formal/`` (seconds)
   * - ``make doc-pictures``, ``make ir-maps`` (``-1250`` for the grade)
     - the layout pictures and IR maps in ``doc/images/``, from the routed layouts and the IR script's voltage files
