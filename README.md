# Windowren-HZF

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing. It sits on the I/O die between the draw front
end (west) and the draw router (east), mirrors the depth bounds that each of four graphics dies streams over its own
48-bit link, tests every 120-bit draw chunk against them, removes from the chunk's route mask each die on which the chunk
is hidden, and drops the chunk when no die is left. It is built in ASAP7 at 1.125 GHz as four hardened partitions
(`hzf_part`, one per die, each with eight 128 x 64 register-file macros) under a top (`hzf_top`, with the two output
queue macros), with full scan on two staggered shift groups.

![Routed top: four partitions around the spine, queue macros in the east strip](doc/images/hzf_top_routed.png)

Release 2.0 adds a speed grade at 1.25 GHz for I/O dies binned at the faster rate: the same RTL, die, pins and
partition outline, laid out anew as the levels `hzf_part_1250` and `hzf_top_1250` (specification, section Speed grade
at 1.25 GHz). Release 1.2 at 1.125 GHz is built and signed off beside it from the same tree.

![Routed top of the 1.25 GHz grade](doc/images/hzf_top_1250_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst)
and the release notes in [doc/release.rst](doc/release.rst). The tools and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Targets

Every figure comes from the run "Release 2.0 sign-off" (record in [runs/](runs/index.rst)): one `make -j 2 signoff` from a
clean checkout of commit `f4d00c5` with an empty build folder, which builds and signs off release 1.2 (hzf_part and
the ECO'd top, sign-off configuration hzf_top_eco) and the 1.25 GHz grade (hzf_part_1250 and hzf_top_1250). The
1.125 GHz columns are release 1.2, the 1.25 GHz columns the grade. Sign-off figures are the `signoff` command's, each
mode and corner in a session of its own; the others come from the project's own scripts on the same routed layouts and
from the bench. The limits are those of both grades unless the row names one.

| Target | Limit | hzf_part, 1.125 GHz | hzf_part, 1.25 GHz | hzf_top, 1.125 GHz | hzf_top, 1.25 GHz |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) |
| core_clk period | 888.8 ps / 800 ps | 888.8 ps | 800 ps | 888.8 ps | 800 ps |
| setup slack, func SS / FF | at least 0 | +65.9 / +190.6 ps | +17.9 / +139.5 ps | +44.6 / +240.8 ps | +9.7 / +178.7 ps |
| setup slack, shift SS / FF (2.5 ns scan clock) | at least 0 | +117.3 / +231.6 ps | +70.5 / +220.2 ps | +410.3 / +749.3 ps | +361.4 / +736.1 ps |
| setup slack, capture SS / FF | at least 0 | +117.3 / +231.6 ps | +70.5 / +220.2 ps | +410.3 / +749.3 ps | +81.5 / +680.7 ps |
| hold slack, func SS / FF | at least 0 | +33.5 / +10.4 ps | +32.8 / +11.4 ps | +44.2 / +13.9 ps | +39.0 / +13.3 ps |
| hold slack, shift SS / FF | at least 0 | +25.4 / +8.0 ps | +32.8 / +13.6 ps | +44.2 / +13.9 ps | +39.0 / +2.6 ps |
| hold slack, capture SS / FF | at least 0 | +25.4 / +8.0 ps | +32.8 / +11.4 ps | +44.2 / +13.9 ps | +39.0 / +2.6 ps |
| the grade's aims: setup / hold margin at sign-off | +15 / +5 ps | | met: +17.9 / +11.4 ps | | not met: +9.7 / +2.6 ps (signoff/pending) |
| flat setup between registers across the hierarchy, func SS / FF | at least 0 | | | +38.1 / +298.0 ps | +17.6 / +235.0 ps |
| flat setup between registers across the hierarchy, shift SS / FF | at least 0 | | | +413.1 / +751.9 ps | +376.8 / +751.7 ps |
| flat hold between registers across the hierarchy, func SS / FF | at least 0 | | | +29.1 / +11.2 ps | +21.3 / +6.9 ps |
| flat hold between registers across the hierarchy, shift SS / FF | at least 0 | | | +38.2 / +13.0 ps | +33.3 / +13.9 ps |
| DRC, router markers, LVS | none | 0 (sampled, 36 of 117 windows), 0, pass | 0 (36 of 117 windows), 0, pass | 0 (sampled, 118 of 589 windows), 0, pass | 0 (118 of 589 windows), 0, pass |
| latency, chunk input register to output register | at most 11 cycles | | | 9 cycles (bench test=workload) | 9 cycles (bench at 800 ps) |
| chunk rate, update rate (lowest link) | 100%, 100% | | | 100%, 100% | 100%, 100% |
| stagger of the shift edges at the chain flops, SS / FF | at least 1.0 ns | | | 1082.2 / 1138.9 ps | 1052.0 / 1123.6 ps |
| clock insertion, mean, and skew at SS, func core_clk / shift groups A, B | | | | 398.0 ps, 67.5 ps / 510.4 ps, 42.2 ps; 540.1 ps, 87.3 ps | 396.1 ps, 108.2 ps / 544.1 ps, 42.5 ps; 575.7 ps, 95.8 ps |
| static IR at 1.25 x peak, func, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.245% / 0.305% | 0.277% / 0.213% | 1.020% / 1.068% | 1.086% / 1.154% |
| static IR at 1.25 x peak, shift, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.094% / 0.116% | 0.096% / 0.097% | 0.464% / 0.421% | 0.448% / 0.429% |
| static IR at workload power, VDD / VSS (sign-off, estimate) | 0.48% partition, 1.92% top | 0.121% / 0.154% | 0.173% / 0.136% | 0.470% / 0.921% | 0.515% / 1.009% |
| power, func at the workload (sign-off, TT) | | 39.8 mW | 43.6 mW | 171.8 mW, partitions included | 188.6 mW, partitions included |
| power, shift, every flop toggling at 50% at 400 MHz (estimate) | | 17.7 mW | 17.6 mW | 75.3 mW, partitions included | 75.0 mW, partitions included |
| ECO on release 1.1's routed top (sign-off frozen check) | no start cell moved | | | 331 cells added, 62 removed, 0 resized, 0 moved | |
| drop-in on release 1.2 (sign-off frozen check against hzf_top_eco) | same ports, pins, pin order, outline | | | | pass |
| routed utilization, cells and macros over the core | 54% in the partition | 54.3% | 54.6% | | |
| die area | 10,100 um2 partition, 57,600 um2 top | 124.3 x 81.0 um, 10,069 um2 | the same | 301.0 x 189.0 um, 56,888 um2 | the same |
| SLVT share of cells (routed) | at most 35% | 1.5% | 0.4% (186 cells back to RVT) | 8.9% | 4.1% (1,816 cells back to RVT) |
| scan chains, lengths within 10%, shift simulation | 8 per partition, 6 at top | 8 x 507 to 508 | 8 x 507 to 508 | 325, 331, 324 (A), 303, 302, 302 (B); 38 chains flushed | 327, 327, 326 (A), 303, 302, 302 (B); 38 chains flushed |
| cells, macros | about 101,000 placed, 34 | 16,617 synthesized, 19,030 placed, 8 | 16,578 synthesized, 19,351 placed, 8 | 5,513 synthesized, 10,716 placed (1,127 hold cells), 2 | 5,505 synthesized, 11,255 placed (1,090 hold cells), 2 |
| cell area (placed, sign-off) | | 2,977.9 um2 | 3,008.5 um2 | 1,402.0 um2 | 1,448.6 um2 |
| mutants caught, all / control | sign-off's bars | 100% / 95% | 100% / 95% | 90% / 95% | 90% / 95% |

The IR and power figures rest on the typical-only macro views and on the specification's 3.5 mW for each macro at full
rate (3.89 mW at 1.25 GHz, the same 3.11 pJ per cycle), so they are estimates. The functional figure at 1.25 times peak
is driven by the workload's own activity in its busiest 128-cycle window. IR maps of both rails in both modes at both
levels of each grade are in [doc/images/](doc/images/). The grade's core_clk skew at SS includes the useful skew that
its layout gives the credit register, the occupancy counter and the counters (specification, section Speed grade at
1.25 GHz).

The block as placed has about 86,567 cells at 1.125 GHz and 88,659 at 1.25 GHz (four partitions and a top), against the
requirement's estimate of about 101,000. The first synthesis came out below the plan's estimates with the window at its
planned 16 tiles, and the corrected planned sizes are in the specification, with the routed cells of both levels by
class. The locked cell limits (44,000 and 26,000) are unchanged.

## Status

Release 2.0. The figures above come from commit `f4d00c5` (run "Release 2.0 sign-off"): one clean `make -j 2 signoff`
(3,514 s, exit code 0) gave SIGNOFF PASS at hzf_part (29 checks passed), hzf_top_eco (31, the frozen check against
release 1.1's routed top among them), hzf_part_1250 (29) and hzf_top_1250 (31, the frozen check against release 1.2's
top among them), and every script of the project passed on the layouts of both grades. The recorded figures came out
equal to those already in runs/signoff.csv. `signoff run --release` then gave SIGNOFF PASS at all four with nothing
open at the same commit on the same build (hzf_part 30 checks passed, hzf_top_eco 32, hzf_part_1250 30,
hzf_top_1250 32, every fault of the project caught and every recorded figure matched). Later commits change documents, run records and pictures, add the
make target of the grade's pictures (one picture function for both grades), and restate one pending row's flat
figure from this run (lock check passing). signoff/pending lists six aims that are not met (keys `aim:*`, the
project's own, which sign-off does not judge), each with its figure and cause. CI (`.ci/run` on a clean clone with an
empty HOME) passed at `8378ad5` in 12.3 minutes, with the grade's lock, design and bench checks and both grade levels
through placement with their early sign-off.
Release 1.2's DEFs, netlists and GDS from this run came out byte for byte those of a clean build of its own commit
`10c3a5d`, and the run's sign-off figures of release 1.2 equal those of its own record. Release 1.2 is rebuilt from commit
`10c3a5d` (last commit `906636b`), release 1.1 from `eba3f3a`, and release 1.0 is commit `452965f` (release notes).

Closed:
- specification, interface, review tables (R1 to R40, with the grade's cases G1 to g7), verification plan, integration
  notes and release notes;
- the 1.25 GHz grade: its constraints (every period and budget as a variable of one file), both levels laid out anew in
  the released die and pins with the grade's correlated extraction, useful skew within sign-off's port skew, named
  placement regions, a named hold buffer and a leakage recovery stage; its sign-off configurations with budgets,
  faults and the frozen table against release 1.2's top; its hand-off views under the module names;
- the RC correlation of the layout's extraction to sign-off's, net by net (`scripts/rc_compare`), and its factors in
  the grade's stages;
- release 1.2's die bypass: the RTL and bench patches in eco/, the patched top's synthesis, the ECO stage on release
  1.1's routed top, its own sign-off configuration with the frozen table, equivalence of the ECO'd netlist to the
  patched RTL;
- Murphi models of the tile store's versioning rules and clear numbers (`make model`), with seven fail variants, six
  of them covered by bench tests;
- proofs of release 2.1's restructure of the grade's top (`make formal-grade`, in CI): credit_held's invariant by
  induction, and the grade's top equal to release 1.2's by induction over every register pair, each seen to fail on a
  planted fault;
- full RTL of both levels, with the changes after the first freeze recorded in the specification's RTL freeze section;
- reference model and the self-checking bench (12 sign-off runs, with each reset alone and together at its minimum
  length, first accesses after each reset and random-start runs in the project's builds), at both periods;
- constraints in the func, shift and capture modes at both levels of both grades;
- synthesis, floorplan at 54% of the routed cells, power grid, scan insertion, placement, clock trees with balanced
  shift edges and a scan clock trunk at the top, routing, hold repair on the routes with the kit's delay cells, an ECO
  stage on the routed layout that trims the shift edges and repairs timing, and GDS of both levels;
- equivalence of the synthesized and placed netlists to the RTL;
- the project's own scripts, each seen to fail on a bad input, on both grades: scan shift simulation of every chain,
  four-state reset check, flat timing in func and shift, stagger, IR at 1.25 times peak in both modes with IR maps,
  SLVT share and leakage recovery, floorplan, chain and cell class checks, the RC comparison, and the reports of clock
  insertion and skew and of hold cells by interface;
- the hand-off views of both grades (`make handoff`, inside `make signoff`);
- CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels of release 1.2, `--only
  lock,design,bench,mutants` on the ECO configuration and on hzf_top_1250 (the bench at 800 ps), `--only lock,design`
  on hzf_part_1250, the grade's counter wrap and lockstep tests, the grade's proofs, the four-state reset check on the released and on the
  patched RTL, all four levels' flow through placement, equivalence of the partition's placed netlist, early sign-off
  of all four on their placed DEFs, and the floorplan, scan, shift-simulation and SLVT checks. CI leaves the mutants of
  hzf_part_1250 to make signoff, because the partition's RTL is release 1.2's and its draw gives the same 50 mutants
  with the same verdicts as hzf_part's, which CI runs. With four threads the grade top's mutants add 253 s to its
  function checks (334 s against 81 s), and the partition's would add about 145 s more. A whole CI run has not yet
  been timed with the grade top's mutants in it.

Open or left as they are:
- the grade's top keeps +9.7 ps of setup at func SS (credit[6] into write_pointer[6], the queue's write control in the
  east strip) against its aim of +15 ps, and +2.6 ps of hold in shift and capture at FF (route_out_credit into
  credit_pulse) against its aim of +5 ps; both meet sign-off's limits;
- the grade's top keeps +81.5 ps of capture setup at SS on the scan enable's hand-over from group A to group B
  (release 1.2: +746.6 ps), because the slew and timing repairs rebuilt group A's scan enable net as a chain of 18
  buffers and a hold cell (1.04 ns) and left group B's register at its far end; it meets sign-off's limit;
- the flow reads the grade top's worst setup endpoint 11.8 ps above sign-off (aim: within 10 ps), from the clock
  network rather than the wires, and release 1.2's top 17.6 ps below it;
- the inputs of both tops keep hold surplus at their binding mode and corner (test modes at FF): up to 39 ps on
  release 1.2's chunk inputs and a median of +43.8 ps on the grade's inputs, since the flow's port reference register
  differs from sign-off's and no stage takes surplus hold delay out again;
- release 1.2's partition hold margin is +8.0 ps (shift and capture, FF); flat hold between registers in func at FF is
  +6.9 ps on the grade's top (u_event_stretch.stretched[1] into u_axi.error_flags[1]);
- the bench's probe at the partitions' test requests runs only in the project's own build of the patched sources
  (`make bench-eco`, outside CI), because sign-off's bench may not reach inside the design;
- paths between the two core trees (groups A and B) share only the core_clk port buffer and carry both trees' derates;
- mutants that survive within the bars: the window read enable's corner term and its 'valid & window' term stuck at 1
  and a write clock gate held enabled, which change only macro pins that the sign-off bench may not reach (the
  project's bench builds catch all three with their macro probes); bit 22 of a kept counter, which needs 4,194,304
  kept chunks, past a run's time; and the epoch's reset value, held to be equivalent by an assertion of the project's
  bench (see the release notes);
- the sign-off bench misses a fault placed by hand in the grade's occupancy count (one too few released where two
  chunks leave with none accepted), which the grade lockstep test catches; the mutants' draw puts no mutant in that
  count;
- sign-off's DRC samples windows of the larger dies, the kit has no antenna rules and no LVS deck (sign-off traces the
  metal to the cells' pins), and the netlists with supply pins have not been run through LVS;
- the IR and power figures and the register-file paths rest on the typical-only macro views and are estimates;
- the tops' early sign-off runs on their placed DEFs, since the timer can't read the layout tool's database (schema
  revision 0.139 against 0.129);
- the message model's variant messages_wrap has no bench test, because the interface rules out chunks 256 clears from
  the applied one, and the bench does not sweep the core to AXI paths cycle by cycle.

## Use

The machine's `signoff` command is the project's sign-off and must be installed, together with the tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make check` | the test command of CI: function checks (mutants on release 1.2's configurations and the grade's top), the grade's proofs, all four levels through placement, equivalence, early sign-off, floorplan and scan checks |
| `make all` | both levels through placement, the partition's abstracts and the placed pictures |
| `make layout-hzf_part layout-hzf_top` | clock trees, routing, ECO, GDS and the partition's timing views (release 1.1's top) |
| `make layout-hzf_part_1250 layout-hzf_top_1250`, `make grade-1250` | the 1.25 GHz grade's levels from synthesis to GDS and views, in the released die and pins |
| `make grade-pins-check`, `make grade-pins-list` | the grade's committed pin scripts against release 1.2's routed layouts; renew them from those layouts |
| `make layout-hzf_top_eco` | release 1.2's top: the patched RTL's synthesis, the functional ECO on release 1.1's routed top, fill and GDS in `build/hzf_top_eco/` |
| `make eco-sources`, `make eco-frozen-list` | the patched copies of the RTL, bench and model in `build/eco/src/`; the frozen check's exceptions renewed from the ECO's record |
| `make bench-eco` | the project's own bench build of the patched sources, with its probes (about ten minutes to build, outside CI) |
| `make bench-grade` | the same build of the grade's sources, every run at 800 and 888.8 ps in Verilator and in the four-state simulator, with the workload held to 9 cycles' latency and 100% chunk and update rates (about 12 minutes, outside CI) |
| `make counter-wrap`, `make grade-lockstep` | the counters of release 1.2, of the grade and with a look-ahead carry through low-half wraps and clears; the grade's intake and output in lockstep with release 1.2's (2 s together) |
| `make handoff`, `make handoff-1250` | the hand-off views of both grades (or of the grade alone) in `build/handoff/`, from the routed layouts (see the integration notes) |
| `make own`, `make own-1250` | the project's own reset, stagger, flat timing, IR and clock tree scripts on the routed levels of release 1.2, or of the grade |
| `make signoff` | release 1.2's levels and the ECO, the grade's levels, each to GDS, the hand-off views, the whole sign-off of hzf_part, hzf_top_eco, hzf_part_1250 and hzf_top_1250 (`SIGNOFF_RECORD=--record` renews the recorded figures) and every project script on those layouts (outside CI; `-j 2` runs two layouts side by side) |
| `make bench` | the 12 bench runs and two random-start runs of test=resets in Verilator, with the macro probes (`make sim` in the four-state simulator) |
| `make model` | the Murphi models (needs Debian's rumur; not part of CI) |
| `make formal-grade` | the proofs of the grade's added registers and of the grade's top against release 1.2's, in `build/formal/` (seconds) |
| `make doc-pictures`, `make ir-maps` (`-1250` for the grade) | the layout pictures and IR maps in `doc/images/`, from the routed layouts and the IR script's voltage files |

`build/` holds every result and is never committed.
