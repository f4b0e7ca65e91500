# Windowren-HZF

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing. It sits on the I/O die between the draw front
end (west) and the draw router (east), mirrors the depth bounds that each of four graphics dies streams over its own
48-bit link, tests every 120-bit draw chunk against them, removes from the chunk's route mask each die on which the chunk
is hidden, and drops the chunk when no die is left. It is built in ASAP7 at 1.125 GHz as four hardened partitions
(`hzf_part`, one per die, each with eight 128 x 64 register-file macros) under a top (`hzf_top`, with the two output
queue macros), with full scan on two staggered shift groups.

![Routed top: four partitions around the spine, queue macros in the east strip](doc/images/hzf_top_routed.png)

Release 2.0 added a speed grade at 1.25 GHz for I/O dies binned at the faster rate, with the same die, pins and
partition outline, laid out anew as the levels `hzf_part_1250` and `hzf_top_1250` (specification, section Speed grade
at 1.25 GHz). Release 2.1 fixes the grade's margins at their causes: its top's RTL is restructured by one patch with
its proof of equivalence to release 1.2, the late clocks are taken back, each stagger group's scan enable is a planned
tree, and the top carries spare cells. Release 2.2 changes the grade's routed top in metal alone, on those spare
cells, to add STATUS[10] idle and STATUS[11] idle_present (level `hzf_top_1250_eco`; specification, section Release
2.2: STATUS idle). Releases 1.2 at 1.125 GHz and 2.1 are built and signed off beside it from the same tree.

![Routed top of the 1.25 GHz grade](doc/images/hzf_top_1250_routed.png)

![Release 2.2's change on the grade's top: spare groups (blue), spares used (red) and the routed nets on Metal2 to Metal4](doc/images/hzf_top_1250_eco_change.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst)
and the release notes in [doc/release.rst](doc/release.rst). The tools and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Targets

Every figure comes from the run "Release 2.2 sign-off" (record in [runs/](runs/index.rst)): one `make -j 2 signoff` from a
clean checkout of commit `75a98f4` with an empty build folder, which builds and signs off release 1.2 (hzf_part and
the ECO'd top, sign-off configuration hzf_top_eco), release 2.1 of the 1.25 GHz grade (hzf_part_1250 and
hzf_top_1250) and release 2.2's changed top (hzf_top_1250_eco, in the second table). Releases 1.2 and 2.1 came out
byte for byte as in the run "Release 2.1 sign-off", so their figures are unchanged. The 1.125 GHz columns are release
1.2, the 1.25 GHz columns release 2.1 of the grade. Sign-off figures are the `signoff` command's, each
mode and corner in a session of its own; the others come from the project's own scripts on the same routed layouts and
from the bench. The limits are those of both grades unless the row names one.

| Target | Limit | hzf_part, 1.125 GHz | hzf_part, 1.25 GHz | hzf_top, 1.125 GHz | hzf_top, 1.25 GHz |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) |
| core_clk period | 888.8 ps / 800 ps | 888.8 ps | 800 ps | 888.8 ps | 800 ps |
| setup slack, func SS / FF | at least 0 | +65.9 / +190.6 ps | +16.6 / +142.1 ps | +44.6 / +240.8 ps | +22.1 / +187.2 ps |
| setup slack, shift SS / FF (2.5 ns scan clock) | at least 0 | +117.3 / +231.6 ps | +70.1 / +220.0 ps | +410.3 / +749.3 ps | +387.5 / +770.4 ps |
| setup slack, capture SS / FF | at least 0 | +117.3 / +231.6 ps | +70.1 / +220.0 ps | +410.3 / +749.3 ps | +387.5 / +770.4 ps |
| hold slack, func SS / FF | at least 0 | +33.5 / +10.4 ps | +31.1 / +10.0 ps | +44.2 / +13.9 ps | +22.4 / +6.7 ps |
| hold slack, shift SS / FF | at least 0 | +25.4 / +8.0 ps | +23.4 / +9.0 ps | +44.2 / +13.9 ps | +22.4 / +6.7 ps |
| hold slack, capture SS / FF | at least 0 | +25.4 / +8.0 ps | +23.4 / +9.0 ps | +44.2 / +13.9 ps | +22.4 / +6.7 ps |
| the grade's aims: setup / hold margin at sign-off | +15 / +5 ps | | met: +16.6 / +9.0 ps | | met: +22.1 / +6.7 ps |
| setup at capture SS on the scan-enable paths: port into the registers / hand-over A to B / trees' endpoints | +600 ps (grade's aim) | | | +746.6 ps (hand-over) | +1201.8 / +996.3 / +787.0 ps |
| flow against sign-off, the top's 20 worst setup endpoints at func SS | within 10 ps (grade's aim) | | | | 11.0 ps apart at most, mean +4.9 ps (signoff/pending) |
| input hold beyond need above the 5 ps margin, worst input group at its binding mode and corner | at most 15 ps (grade's aim) | | | | 17.9 ps on scan_en (signoff/pending); 13.3 ps at most on the other groups |
| flat setup between registers across the hierarchy, func SS / FF | at least 0 (grade's aim +15 ps) | | | +38.1 / +298.0 ps | +20.8 / +259.0 ps |
| flat setup between registers across the hierarchy, shift SS / FF | at least 0 | | | +413.1 / +751.9 ps | +397.2 / +780.2 ps |
| flat hold between registers across the hierarchy, func SS / FF | at least 0 (grade's aim +5 ps) | | | +29.1 / +11.2 ps | +14.9 / +6.8 ps |
| flat hold between registers across the hierarchy, shift SS / FF | at least 0 | | | +38.2 / +13.0 ps | +22.8 / +6.8 ps |
| DRC, router markers, LVS | none | 0 (sampled, 36 of 117 windows), 0, pass | 0 (36 of 117 windows), 0, pass | 0 (sampled, 118 of 589 windows), 0, pass | 0 (118 of 589 windows), 0, pass |
| latency, chunk input register to output register | at most 11 cycles | | | 9 cycles (bench test=workload) | 9 cycles (bench at 800 and 888.8 ps) |
| chunk rate, update rate (lowest link) | 100%, 100% | | | 100%, 100% | 100%, 100% |
| stagger of the shift edges at the chain flops, SS / FF | at least 1.0 ns | | | 1082.2 / 1138.9 ps | 1085.7 / 1139.4 ps |
| clock insertion, mean, and skew at SS, func core_clk / shift groups A, B | | | | 398.0 ps, 67.5 ps / 510.4 ps, 42.2 ps; 540.1 ps, 87.3 ps | 411.5 ps, 94.7 ps / 565.2 ps, 41.9 ps; 585.2 ps, 87.9 ps |
| static IR at 1.25 x peak, func, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.245% / 0.305% | 0.277% / 0.213% | 1.020% / 1.068% | 1.075% / 1.129% |
| static IR at 1.25 x peak, shift, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.094% / 0.116% | 0.094% / 0.099% | 0.464% / 0.421% | 0.445% / 0.429% |
| static IR at workload power, VDD / VSS (sign-off, estimate) | 0.48% partition, 1.92% top | 0.121% / 0.154% | 0.171% / 0.135% | 0.470% / 0.921% | 0.514% / 1.008% |
| power, func at the workload (sign-off, TT) | 210 mW at the grade's top | 39.8 mW | 43.5 mW | 171.8 mW, partitions included | 188.6 mW, partitions included |
| power, shift, every flop toggling at 50% at 400 MHz (estimate) | | 17.7 mW | 17.6 mW | 75.3 mW, partitions included | 75.1 mW, partitions included |
| ECO on release 1.1's routed top (sign-off frozen check) | no start cell moved | | | 331 cells added, 62 removed, 0 resized, 0 moved | |
| drop-in on release 1.2 (sign-off frozen check against hzf_top_eco) | same ports, pins, pin order, outline | | | | pass |
| routed utilization, cells and macros over the core | 54% in the partition | 54.3% | 54.2% | | |
| die area | 10,100 um2 partition, 57,600 um2 top | 124.3 x 81.0 um, 10,069 um2 | the same | 301.0 x 189.0 um, 56,888 um2 | the same |
| SLVT share of cells (routed) | at most 35% | 1.5% | 0.4% (201 cells back to RVT) | 8.9% | 5.1% (2,265 cells back to RVT) |
| scan chains, lengths within 10%, shift simulation | 8 per partition, 6 at top | 8 x 507 to 508 | 8 x 507 to 508 | 325, 331, 324 (A), 303, 302, 302 (B); 38 chains flushed | 328, 328, 328 (A), 309, 308, 308 (B), 12 spare flops among them; 38 chains flushed |
| cells, macros | about 101,000 placed, 34 | 16,617 synthesized, 19,030 placed, 8 | 16,578 synthesized, 18,932 placed (1,099 hold cells), 8 | 5,513 synthesized, 10,716 placed (1,127 hold cells), 2 | 5,651 synthesized, 10,987 placed (565 hold cells, 111 spare cells), 2 |
| cell area (placed, sign-off) | 3,049 um2 in the grade's partition | 2,977.9 um2 | 2,976.2 um2 | 1,402.0 um2 | 1,450.7 um2 |
| mutants caught, all / control | sign-off's bars | 100% / 95% | 100% / 95% | 90% / 95% | 90% / 95% |

Release 2.2's changed top against release 2.1's top, from the same run (record "Metal-only change of the grade's top"
for the change's own paths and attempts):

| Target | Aim | hzf_top_1250, release 2.1 | hzf_top_1250_eco, release 2.2 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, frozen passing | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed), frozen 18 of 18 against release 2.1's routed top |
| cells added / removed / moved / resized | 0 / 0 / 0 / 0 | | 0 / 0 / 0 / 0 |
| layers changed | Metal1 to Metal4, V1 to V3 only | | only those; base layers with fill, Metal5 to Metal9, V4 to V9 unchanged |
| nets routed again | at most 46 (from the change list) | | 45 |
| setup at func SS, top / flat between registers | at least +15 ps | +22.1 / +20.8 ps | +20.6 / +20.8 ps |
| hold, every mode and corner, top / flat | at least +5 ps | +6.7 / +6.8 ps | +6.7 / +6.8 ps |
| the change's own paths at func SS | at least +15 ps each | | +20.6 ps at the worst (queue_nonempty's tap into the occupancy count) |
| scan_en hold beyond the 5 ps margin at capture FF | at most 15 ps | 17.9 ps | 17.9 ps, no bypass possible (signoff/pending) |
| power / sign-off IR at the workload | as release 2.1 | 188.6 mW / 1.008% | 188.7 mW / 1.008% |
| stagger SS / FF, capture setup SS | as release 2.1 | 1085.7 / 1139.4 ps, +387.5 ps | 1085.6 / 1139.4 ps, +387.4 ps |
| bench at 800 and 888.8 ps | 100% / 100% / 9 cycles | met | met (make bench-status, 72 runs; sign-off's bench 21 of 21) |
| proofs | pass, each failing on its fault | | `make formal-status`: both pass (17 s, 1 s), both faults caught |
| mutants, all / control | sign-off's bars | 90% / 95% | 90% / 95% |

The IR and power figures rest on the typical-only macro views and on the specification's 3.5 mW for each macro at full
rate (3.89 mW at 1.25 GHz, the same 3.11 pJ per cycle), so they are estimates. The functional figure at 1.25 times peak
is driven by the workload's own activity in its busiest 128-cycle window. IR maps of both rails in both modes at both
levels of each grade are in [doc/images/](doc/images/). The grade's core_clk skew at SS includes the one tree level
by which the credit register is clocked early (specification, section Clock skew of release 2.1).

The block as placed has about 86,836 cells at 1.125 GHz and 86,715 at 1.25 GHz (four partitions and a top), against the
requirement's estimate of about 101,000. The first synthesis came out below the plan's estimates with the window at its
planned 16 tiles, and the corrected planned sizes are in the specification, with the routed cells of both levels by
class. The locked cell limits (44,000 and 26,000) are unchanged.

## Status

Release 2.2. The figures above come from commit `75a98f4` (run "Release 2.2 sign-off"): one clean `make -j 2 signoff`
(6,616 s, exit code 0) gave SIGNOFF PASS at hzf_part (29 checks passed), hzf_top_eco (31, the frozen check against
release 1.1's routed top among them), hzf_part_1250 (29), hzf_top_1250 (31, the frozen check against release 1.2's
top among them) and hzf_top_1250_eco (31, the frozen check against release 2.1's routed top among them), and every
script of the project passed on the layouts of both grades and on the changed top, with the proofs, the counter wrap
and lockstep tests, the counter wrap faults and both grades' benches at 800 and 888.8 ps. `signoff run --release` then gave SIGNOFF PASS at all five with nothing open on the same build (hzf_part 30
checks passed, hzf_top_eco 32, hzf_part_1250 30, hzf_top_1250 32, hzf_top_1250_eco 32, every fault of the project
caught and every recorded figure matched); hzf_part and hzf_top_eco passed on their second runs, after commit
`1390d78` named release 1.2's top DEF among a partition fault's needs, which changes no stage input. Later commits
change documents, run records and signoff/pending only.
signoff/pending lists six aims that are not met (keys `aim:*`, the project's own, which sign-off does not judge), each
with its figure and cause: two of release 1.2's top, two of release 2.1's and two of release 2.2's.
Release 2.1 is rebuilt from commit `61d124f`, release 2.0 from `f4d00c5` (its documents stand at `5b3a77e`), release
1.2 from `10c3a5d` (last commit `906636b`), release 1.1 from `eba3f3a`, and release 1.0 is commit `452965f` (release
notes).

Closed:
- release 2.2: STATUS idle and idle_present made in metal on release 2.1's routed top (`eco/status_idle.patch`,
  `make layout-hzf_top_1250_eco`), with the change timed on the global route, routed on Metal2 to Metal4 with every
  other net held, spliced into release 2.1's DEF and signed off as hzf_top_1250_eco with its frozen table; its bench
  (`eco/bench_status.patch`, `make bench-status`), its two proofs (`make formal-status`), its faults, its hand-off
  views, and the project's scripts on it (`make own-1250-eco`, with `scripts/metal_change_timing`);
- the review leftovers of release 2.1: the counter clear's session as sign-off's as a committed script with its fault
  (`make own-1250-counter_clear`, `own-1250-counter_clear_fault`), the grade top's counter survivor as a committed
  fault run by `make counter-wrap-faults`, and the restructure record's cell counts dropped for want of a committed
  script;
- specification, interface, review tables (R1 to R40, with the grade's cases G1 to g7 and M1 to m8), verification
  plan, integration notes and release notes;
- the 1.25 GHz grade: its constraints (every period and budget as a variable of one file), both levels laid out anew in
  the released die and pins with the grade's correlated extraction, useful skew within sign-off's port skew, named
  placement regions, a named hold buffer and a leakage recovery stage; its sign-off configurations with budgets,
  faults and the frozen table against release 1.2's top; its hand-off views under the module names;
- release 2.1 of the grade: the top's cones restructured by one patch on release 1.2's patched sources (credit_held
  and queue_nonempty registered, pointers, counts and occupancy formed ahead, the counters' look-ahead flags), the late
  clocks taken back, the credit register's hold as its early clock and one fixed delay cell, each stagger group's scan
  enable as a planned tree (setup at capture SS of at least +787.0 ps on every scan-enable path), 111 spare cells in
  three regions with their flops on the chains, the flow's port reference from sign-off's register set
  (`own-1250-port_reference`, within 3.6 ps), the grade's setup of +22.1 ps and hold of +6.7 ps at the top and
  +16.6 ps and +9.0 ps at the partition, and the partition's 1,099 hold cells;
- the counter clear's gap between flat timing and sign-off, traced to another path in sign-off's table and to the
  test clock muxes' inputs (+73.5 ps flat and +84.3 ps in a session as sign-off's on release 2.1's layout, from
  `make own-1250-flat_timing` and `make own-1250-counter_clear`);
- the RC correlation of the layout's extraction to sign-off's, net by net (`scripts/rc_compare`), and its factors in
  the grade's stages;
- release 1.2's die bypass: the RTL and bench patches in eco/, the patched top's synthesis, the ECO stage on release
  1.1's routed top, its own sign-off configuration with the frozen table, equivalence of the ECO'd netlist to the
  patched RTL;
- Murphi models of the tile store's versioning rules and clear numbers (`make model`), with seven fail variants, six
  of them covered by bench tests;
- proofs of release 2.1's restructure of the grade's top (`make formal-grade`, in CI): the invariants of credit_held,
  queue_nonempty and the counters' flags by induction, and the grade's top equal to release 1.2's by induction over every register pair, each seen to fail on a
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
  lock,design,bench,mutants` on the ECO configuration and on hzf_top_1250 (the bench at 800 ps), `--only
  lock,design,bench` on hzf_top_1250_eco, `--only lock,design` on hzf_part_1250, release 2.2's proofs, the grade's counter wrap and lockstep tests, the grade's proofs, the four-state reset check on the
  released and on the patched RTL, all four levels' flow through placement, equivalence of the partition's placed netlist, early sign-off
  of all four on their placed DEFs, and the floorplan, scan, shift-simulation and SLVT checks. CI leaves the mutants of
  hzf_part_1250 to make signoff, because the partition's RTL is release 1.2's and its draw gives the same 50 mutants
  with the same verdicts as hzf_part's, which CI runs. With four threads the grade top's mutants add 253 s to its
  function checks (334 s against 81 s), and the partition's would add about 145 s more.

Open or left as they are:
- release 2.2's scan_en keeps release 2.1's 17.9 ps of hold above the 5 ps margin (aim: at most 15 ps), because its one
  delay cell gives 34.5 ps and its bypass in metal would leave about -11.6 ps; the flow reads the changed top's 20 worst
  setup endpoints up to 11.0 ps from sign-off (aim: within 10 ps), for release 2.1's reason;
- release 2.2's tap on queue_nonempty costs the occupancy count's path 8.3 ps at sign-off (+20.6 ps left), and the
  spare flops that carry idle's terms take functional data in capture, so test patterns must come from its netlist;
- the flow reads the grade top's 20 worst setup endpoints at func SS up to 11.0 ps above sign-off (aim: within 10 ps),
  because sign-off reads the clock buffers about 6% slower; release 1.2's top reads 17.6 ps below it;
- the grade top's scan_en input keeps 17.9 ps of hold above the 5 ps margin in capture at FF (aim: at most 15 ps), from
  the step of the delay cells; release 1.2's inputs keep up to 39 ps of surplus, since its flow's port reference
  register differs from sign-off's;
- release 1.2's partition hold margin is +8.0 ps (shift and capture, FF); the grade's partition pads no end that meets
  its hold margin, so 270 of its ends in func (41 in shift, 133 in capture) keep under 15 ps of hold at FF;
- the grade's occupancy count binds next at the top (+28.9 ps at func SS on the release count from the east strip),
  beside the scan inputs into the east partitions (+22.1 ps);
- the bench's probe at the partitions' test requests runs only in the project's own build of the patched sources
  (`make bench-eco`, outside CI), because sign-off's bench may not reach inside the design;
- paths between the two core trees (groups A and B) share only the core_clk port buffer and carry both trees' derates;
- mutants that survive within the bars: the window read enable's corner term and its 'valid & window' term stuck at 1
  and a write clock gate held enabled, which change only macro pins that the sign-off bench may not reach (the
  project's bench builds catch all three with their macro probes); at release 1.2's top, bit 22 of a kept counter,
  which needs 4,194,304 kept chunks, past a run's time; at the grade's top, die 3's dropped increment stuck at 1 in the
  high half's carry; the counter wrap test catches both, outside sign-off's draw, and the grade's one is a fault of its
  sign-off (`make counter-wrap-faults`); and the epoch's reset value, held to
  be equivalent by an assertion of the project's bench (see the release notes);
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
| `make check` | the test command of CI: function checks (mutants on release 1.2's configurations and the grade's top, the bench on release 2.2's), the grade's and release 2.2's proofs, all four levels through placement, equivalence, early sign-off, floorplan and scan checks |
| `make all` | both levels through placement, the partition's abstracts and the placed pictures |
| `make layout-hzf_part layout-hzf_top` | clock trees, routing, ECO, GDS and the partition's timing views (release 1.1's top) |
| `make layout-hzf_part_1250 layout-hzf_top_1250`, `make grade-1250` | the 1.25 GHz grade's levels from synthesis to GDS and views, in the released die and pins |
| `make grade-pins-check`, `make grade-pins-list` | the grade's committed pin scripts against release 1.2's routed layouts; renew them from those layouts |
| `make layout-hzf_top_eco` | release 1.2's top: the patched RTL's synthesis, the functional ECO on release 1.1's routed top, fill and GDS in `build/hzf_top_eco/` |
| `make eco-sources`, `make eco-frozen-list` | the patched copies of the RTL, bench and model in `build/eco/src/`; the frozen check's exceptions renewed from the ECO's record |
| `make bench-eco` | the project's own bench build of the patched sources, with its probes (about ten minutes to build, outside CI) |
| `make bench-grade` | the same build of the grade's sources, every run at 800 and 888.8 ps in Verilator and in the four-state simulator, with the workload held to 9 cycles' latency and 100% chunk and update rates (about 12 minutes, outside CI) |
| `make counter-wrap`, `make grade-lockstep` | the counters of release 1.2, of the grade and with a look-ahead carry through low-half wraps and clears; the grade's intake and output in lockstep with release 1.2's (2 s together) |
| `make counter-wrap-faults` | the counter wrap test on copies of the grade's sources with each counter fault of `tests/faults`, every one of which must fail it (4 s) |
| `make layout-hzf_top_1250_eco` | release 2.2: the patched RTL's synthesis, the change timed on the global route (`6_metal_plan.rpt`), routed in a scratch session, spliced into release 2.1's DEF and read back for GDS, in `build/hzf_top_1250_eco/` |
| `make status-sources`, `make bench-status`, `make formal-status` | release 2.2's patched sources in `build/status_idle/src/`; its bench at 800 and 888.8 ps in Verilator and the four-state simulator (about 15 minutes); its two proofs (about 20 s) |
| `make own-1250-eco`, `make metal-change-nets` | the project's scripts on release 2.2's top, with sign-off's slack at the change's paths; the change's nets shape by shape against release 2.1's DEF |
| `make handoff`, `make handoff-1250` | the hand-off views of both grades and of release 2.2's top (or of the grade alone) in `build/handoff/`, from the routed layouts (see the integration notes) |
| `make own`, `make own-1250` | the project's own reset, stagger, flat timing, IR and clock tree scripts on the routed levels of release 1.2, or of the grade (with the grade's port reference, setup correlation, scan-enable trees and counter clear) |
| `make own-1250-counter_clear`, `make own-1250-counter_clear_fault` | the counter clear at func SS in a session set up as sign-off's, on the grade's routed levels and sign-off's parasitics (15 s); the same on a SPEF with a misread unit, which must fail |
| `make signoff` | release 1.2's levels and the ECO, the grade's levels, each to GDS, the hand-off views, the whole sign-off of hzf_part, hzf_top_eco, hzf_part_1250 and hzf_top_1250 (`SIGNOFF_RECORD=--record` renews the recorded figures) and every project script on those layouts (outside CI; `-j 2` runs two layouts side by side) |
| `make bench` | the 12 bench runs and two random-start runs of test=resets in Verilator, with the macro probes (`make sim` in the four-state simulator) |
| `make model` | the Murphi models (needs Debian's rumur; not part of CI) |
| `make formal-grade` | the proofs of the grade's added registers and of the grade's top against release 1.2's, in `build/formal/` (seconds) |
| `make doc-pictures`, `make ir-maps` (`-1250` for the grade) | the layout pictures and IR maps in `doc/images/`, from the routed layouts and the IR script's voltage files |

`build/` holds every result and is never committed.
