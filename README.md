# Windowren-HZF

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing. It sits on the I/O die between the draw front
end (west) and the draw router (east), mirrors the depth bounds that each of four graphics dies streams over its own
48-bit link, tests every 120-bit draw chunk against them, removes from the chunk's route mask each die on which the chunk
is hidden, and drops the chunk when no die is left. It is built in ASAP7 at 1.125 GHz as four hardened partitions
(`hzf_part`, one per die, each with eight 128 x 64 register-file macros) under a top (`hzf_top`, with the two output
queue macros), with full scan on two staggered shift groups.

![Routed top: four partitions around the spine, queue macros in the east strip](doc/images/hzf_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst)
and the release notes in [doc/release.rst](doc/release.rst). The tools and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Targets

Every figure comes from the run "Release 1.2 sign-off" (record in [runs/](runs/index.rst)): one `make signoff` from a
clean checkout of commit `10c3a5d` with an empty build folder, which builds release 1.1's top and the ECO that makes
release 1.2's top from it. The hzf_top column is the ECO'd top (sign-off configuration hzf_top_eco), with release
1.1's figure in brackets where it differs (run "Release 1.1 sign-off", commit `d70f6f7`). Sign-off figures are the
`signoff` command's, each mode and corner in a session of its own; the others come from the project's own scripts on
the same routed layouts and from the bench.

| Target | Limit | hzf_part | hzf_top |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup slack, func SS / FF (888.8 ps core clock) | at least 0 | +65.9 / +190.6 ps | +44.6 / +240.8 ps (1.1: +240.5 at FF) |
| setup slack, shift SS / FF (2.5 ns scan clock) | at least 0 | +117.3 / +231.6 ps | +410.3 / +749.3 ps (1.1: +410.9 / +749.2) |
| setup slack, capture SS / FF | at least 0 | +117.3 / +231.6 ps | +410.3 / +749.3 ps (1.1: +410.9 / +749.2) |
| hold slack, func SS / FF | at least 0 | +33.5 / +10.4 ps | +44.2 / +13.9 ps (1.1: +38.5 at SS) |
| hold slack, shift SS / FF | at least 0 | +25.4 / +8.0 ps | +44.2 / +13.9 ps (1.1: +38.5 at SS) |
| hold slack, capture SS / FF | at least 0 | +25.4 / +8.0 ps | +44.2 / +13.9 ps (1.1: +38.5 at SS) |
| flat setup between registers across the hierarchy, func SS / FF | at least 0 | | +38.1 / +298.0 ps (1.1 gave +17.9 / +255.6, paths with the ports) |
| flat setup between registers across the hierarchy, shift SS / FF | at least 0 | | +413.1 / +751.9 ps (1.1 gave +413.7 / +751.4) |
| flat hold between registers across the hierarchy, func SS / FF | at least 0 | | +29.1 / +11.2 ps (1.1 gave +27.1 at SS) |
| flat hold between registers across the hierarchy, shift SS / FF | at least 0 | | +38.2 / +13.0 ps (1.1 gave +37.8 / +3.0, paths with the ports; +13.0 between registers) |
| DRC, router markers, LVS | none | 0 (sampled, 36 of 117 windows), 0, pass | 0 (sampled, 118 of 589 windows), 0, pass |
| latency, chunk input register to output register | at most 11 cycles | | 9 cycles (bench test=workload) |
| chunk rate, update rate (lowest link) | 100%, 100% | | 100%, 100% (bench test=workload) |
| stagger of the shift edges at the chain flops, SS / FF | at least 1.0 ns | | 1082.2 ps / 1138.9 ps (1.1: 1082.0 / 1139.4) |
| clock insertion, mean, and skew at SS, func core_clk / shift groups A, B | | | 397.9 ps, 67.7 ps / 508.5 ps, 42.6 ps; 538.9 ps, 86.7 ps (`scripts/clock_trees`) |
| static IR at 1.25 x peak, func, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.245% / 0.305% | 1.020% / 1.068% (1.1: 1.018% VDD) |
| static IR at 1.25 x peak, shift, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.094% / 0.116% | 0.464% / 0.421% (1.1: 0.457% VDD) |
| static IR at workload power, VDD / VSS (sign-off, estimate) | 0.48% partition, 1.92% top | 0.121% / 0.154% | 0.470% / 0.921% |
| power, func at the workload (sign-off, TT) | | 39.8 mW | 171.8 mW, partitions included (the top's own cells 6.4 mW, of which clock trees 1.7 mW) |
| ECO on release 1.1's routed top (sign-off frozen check) | no start cell moved | | 331 cells added, 62 removed, 0 resized, 0 moved, 631 nets routed again |
| power, shift, every flop toggling at 50% at 400 MHz (estimate) | | 17.7 mW | 75.3 mW, partitions included (1.1: 75.2) |
| routed utilization, cells and macros over the core | 54% in the partition | 54.3% routed | |
| die area | 10,100 um2 partition, 57,600 um2 top | 124.3 x 81.0 um, 10,069 um2 | 301.0 x 189.0 um, 56,888 um2 |
| SLVT share of cells (routed) | at most 35% | 1.5% | 8.9% (1.1: 9.0%) |
| scan chains, lengths within 10%, shift simulation | 8 per partition, 6 at top | 8 x 507 to 508 | 324, 331, 325 (A), 3 x 302 to 303 (B) (1.1: 324 in chain 1); 38 chains flushed through the routed netlists |
| cells, macros | about 101,000 placed, 34 | 16,617 synthesized, 19,030 placed, 8 | 5,513 synthesized, 10,716 placed (1,127 hold cells), 2 (1.1: 5,462, 10,447, 1,124) |

The IR figures rest on the typical-only macro views and on the specification's 3.5 mW for each macro at full rate, so
they are estimates. The functional figure at 1.25 times peak is driven by the workload's own activity in its busiest
128-cycle window. IR maps of both rails in both modes at both levels are in [doc/images/](doc/images/).

The block as placed has about 86,567 cells (four partitions and a top), against the requirement's estimate of
about 101,000. The first synthesis came out below the plan's estimates with the window at its planned 16 tiles, and the
corrected planned sizes are in the specification, with the routed cells of both levels by class. The locked cell limits
(44,000 and 26,000) are unchanged.

## Status

Release 1.2. The figures above come from commit `10c3a5d` (run "Release 1.2 sign-off"): one clean `make signoff`
built both levels of release 1.1, ran the ECO into release 1.2's top, and gave SIGNOFF PASS at hzf_part (29 checks
passed) and at the ECO'd top (hzf_top_eco, 31 passed, the frozen check among them), and every script of the project
passed on the same layouts. `signoff run --release` then gave SIGNOFF PASS at both with nothing open (hzf_part 30 checks passed, hzf_top_eco 32, every fault of the project caught) at commit `eeb656d`, whose build inputs are those of `10c3a5d`. Later commits change documents, run records, the recorded figures and the
pictures, and tidy the cone script and the ECO stage (commit `b63a993`), after which the ECO rebuilt to an identical
patch, DEF and netlist. signoff/pending lists two aims that are not met (keys `aim:hzf_top:*`, the project's own, which sign-off does
not judge), each with its figure and cause. CI (`.ci/run` on a clean clone with an empty HOME) passed at `c4398b6`
in 13.2 minutes, with the ECO configuration's lock, design, bench and mutants added.
Release 1.2 adds the per-die filter bypass CTRL[7:4] as an all-layer ECO on release 1.1's routed top (release notes,
section Release 1.2). Release 1.1 is rebuilt from commit `eba3f3a`, and release 1.0 is commit `452965f`.

Closed:
- specification, interface, review tables (R1 to R33), verification plan, integration notes and release notes;
- release 1.2's die bypass: the RTL and bench patches in eco/, the patched top's synthesis, the ECO stage on release
  1.1's routed top (cones found by simulating both netlists, 331 cells added, 62 removed, none moved or resized), its
  own sign-off configuration with the frozen table, equivalence of the ECO'd netlist to the patched RTL;
- Murphi models of the tile store's versioning rules and clear numbers (`make model`), with seven fail variants, six
  of them covered by bench tests;
- full RTL of both levels, with the changes after the first freeze recorded in the specification's RTL freeze section;
- reference model and the self-checking bench (12 sign-off runs, with each reset alone and together at its minimum
  length, first accesses after each reset and random-start runs in the project's builds);
- constraints in the func, shift and capture modes at both levels;
- synthesis, floorplan at 54% of the routed cells, power grid, scan insertion, placement, clock trees with balanced
  shift edges and a scan clock trunk at the top, routing, hold repair on the routes with the kit's delay cells, an ECO
  stage on the routed layout that trims the shift edges and repairs timing, and GDS of both levels;
- equivalence of the synthesized and placed netlists to the RTL;
- the project's own scripts, each seen to fail on a bad input: scan shift simulation of every chain, four-state reset
  check, flat timing in func and shift, stagger, IR at 1.25 times peak in both modes with IR maps, SLVT share,
  floorplan, chain and cell class checks, and the reports of clock insertion and skew and of hold cells by interface;
- the hand-off views of both levels (`make handoff`, inside `make signoff`);
- CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels and `--only lock,design,bench,mutants` on
  the ECO configuration, the four-state reset check on the released and the patched RTL, both levels'
  flow through placement, equivalence of the partition's placed netlist, early sign-off of both levels on their placed
  DEFs, and the floorplan, scan, shift-simulation and SLVT checks of both levels.

Open or left as they are:
- the flow's own setup figure for the top is +27.0 ps against sign-off's +44.6 ps on the same path, because the
  layout's extraction gives more wire capacitance than sign-off's (aim: within 10 ps);
- the top's inputs keep hold surplus at their binding mode and corner (test modes at FF), up to 39 ps on the chunk
  inputs, since the repair works on the global routes and no stage takes surplus hold delay out again;
- the partition's hold margin is +8.0 ps (shift and capture, FF); flat hold between registers in shift at FF is
  +13.0 ps, where release 1.1 printed +3.0 ps, a path with the top's ports that sign-off times at +20.9 ps;
- the bench's probe at the partitions' test requests runs only in the project's own build of the patched sources
  (`make bench-eco`, outside CI), because sign-off's bench may not reach inside the design;
- paths between the two core trees (groups A and B) share only the core_clk port buffer and carry both trees' derates;
- mutants that survive within the bars: the window read enable's corner term and its 'valid & window' term stuck at 1
  and a write clock gate held enabled, which change only macro pins that the sign-off bench may not reach (the
  project's bench builds catch all three with their macro probes); bit 22 of a kept counter, which needs 4,194,304
  kept chunks, past a run's time; and the epoch's reset value, held to be equivalent by an assertion of the project's
  bench (see the release notes);
- sign-off's DRC samples windows of the larger dies, the kit has no antenna rules and no LVS deck (sign-off traces the
  metal to the cells' pins), and the netlists with supply pins have not been run through LVS;
- the IR and power figures and the register-file paths rest on the typical-only macro views and are estimates;
- the top's early sign-off runs on its placed DEF, since the timer can't read the layout tool's database (schema
  revision 0.139 against 0.129);
- the message model's variant messages_wrap has no bench test, because the interface rules out chunks 256 clears from
  the applied one, and the bench does not sweep the core to AXI paths cycle by cycle.

## Use

The machine's `signoff` command is the project's sign-off and must be installed, together with the tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make check` | the test command of CI: function checks with mutants, both levels through placement, equivalence, early sign-off, floorplan and scan checks |
| `make all` | both levels through placement, the partition's abstracts and the placed pictures |
| `make layout-hzf_part layout-hzf_top` | clock trees, routing, ECO, GDS and the partition's timing views (release 1.1's top) |
| `make layout-hzf_top_eco` | release 1.2's top: the patched RTL's synthesis, the functional ECO on release 1.1's routed top, fill and GDS in `build/hzf_top_eco/` |
| `make eco-sources`, `make eco-frozen-list` | the patched copies of the RTL, bench and model in `build/eco/src/`; the frozen check's exceptions renewed from the ECO's record |
| `make bench-eco` | the project's own bench build of the patched sources, with its probes (about ten minutes to build, outside CI) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, from the routed layouts (see the integration notes) |
| `make own` | the project's own reset, stagger, flat timing, IR and clock tree scripts on the routed levels |
| `make signoff` | both levels to GDS, the ECO, the hand-off views, the whole sign-off of the partition and of the ECO'd top (`SIGNOFF_RECORD=--record` renews the recorded figures) and every project script on those layouts (outside CI) |
| `make bench` | the 12 bench runs and two random-start runs of test=resets in Verilator, with the macro probes (`make sim` in the four-state simulator) |
| `make model` | the Murphi models (needs Debian's rumur; not part of CI) |
| `make doc-pictures`, `make ir-maps` | the layout pictures and IR maps in `doc/images/`, from the routed layouts and the IR script's voltage files |

`build/` holds every result and is never committed.
