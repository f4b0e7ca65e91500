# Windowren-HZF

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing. It sits on the I/O die between the draw front
end (west) and the draw router (east), mirrors the depth bounds that each of four graphics dies streams over its own
48-bit link, tests every 120-bit draw chunk against them, removes from the chunk's route mask each die on which the chunk
is hidden, and drops the chunk when no die is left. It is built in ASAP7 at 1.125 GHz as four hardened partitions
(`hzf_part`, one per die, each with eight 128 x 64 register-file macros) under a top (`hzf_top`, with the two output
queue macros), with full scan on two staggered shift groups.

![Routed top: four partitions around the spine, queue macros in the east strip](doc/images/hzf_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The tools and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Targets

Figures come from the run "Second full pass at both levels" (records in [runs/](runs/index.rst)) on the tree of commit
`cf701b3`, unless the row names another run. Later commits change documents, run records and pictures, and tidy the
clock tree stage's script (commit `626f1d3`), after which both levels rebuilt to byte-identical DEFs. Sign-off figures
are the `signoff` command's; the others come from the project's own scripts and the bench.

| Target | Limit | hzf_part | hzf_top | Run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | Second full pass at both levels |
| setup slack, every mode and corner (888.8 ps core clock) | at least 0 | +78.7 ps | +69.6 ps | Second full pass at both levels |
| hold slack, every mode and corner | at least 0 | +1.1 ps | +18.4 ps | Second full pass at both levels |
| DRC, router markers, LVS | none | 0, 0, pass | 0, 0, pass | Second full pass at both levels |
| flat timing across the hierarchy, func SS / FF | at least 0 | | setup +25.4 / +243.4 ps, hold +34.5 / +9.9 ps | Second full pass at both levels |
| latency, chunk input register to output register | at most 11 cycles | | 9 cycles | bench test=workload |
| chunk rate, update rate (lowest link) | 100%, 100% | | 100%, 100% | bench test=workload |
| stagger of the shift edges at the chain flops, SS / FF | at least 1.0 ns | | 1005.8 ps / 1082.2 ps | Second full pass at both levels |
| static IR at 1.25 x peak, func, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.355% / 0.341% | 1.705% / 1.404% | Second full pass at both levels |
| static IR at 1.25 x peak, shift, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.103% / 0.103% | 0.486% / 0.389% | Second full pass at both levels |
| static IR at workload power (sign-off) | 0.48% partition, 1.92% top | 0.156% | 0.951% | Second full pass at both levels |
| utilization with hold buffers | 54% in the partition | 52.3% placed, 53.8% with the allowance | | Second full pass at both levels |
| SLVT share of cells (routed) | at most 35% | 2.3% | 4.8% | Second full pass at both levels |
| scan chains, lengths within 10%, shift simulation | 8 per partition, 6 at top | 8 x 507 to 508 | 3 x 324 to 325 (A), 3 x 302 to 303 (B); 38 chains flushed, scan_en lowered as the tester does | Second full pass at both levels |
| cells, macros | about 101,000 placed, 34 | 16,617 synthesized, 18,489 placed, 8 | 5,446 synthesized, 15,205 placed, 2 | Second full pass at both levels |

The IR figures of the project's script rest on a statistical activity that is above the testbench's (61.6 mW a
partition against the workload's 39.7 mW) and on the typical-only macro views, so they are estimates. IR maps of both
levels in both modes are in [doc/images/](doc/images/). The stagger passes by 5.8 ps at SS: the shift balance of the
clock tree stage centres each clock mux's flops on one time, and what is left is the spread inside the trees.

The block as placed has about 89,000 cells (four partitions of 18,489 and a top of 15,205), against the
requirement's estimate of about 101,000. The first synthesis came out below the plan's estimates with the window at its
planned 16 tiles, and the corrected planned sizes are in the specification. The locked cell limits (44,000 and
26,000) are unchanged.

## Status

Both levels are signed off: the whole sign-off run of each gives SIGNOFF PASS, and every script of the project passes
(record "Second full pass at both levels"). signoff/pending is empty. The partition's hold margin is 1.1 ps and the
stagger's 5.8 ps at SS. CI (`.ci/run` on a clean clone with an empty HOME) passed at commit `8d6459e` in 9.1 minutes.

Closed:
- specification, interface, review table (R1 to R18) and integration notes;
- Murphi models of the tile store's versioning rules and clear numbers (`make model`), with seven fail variants, six
  of them covered by bench tests;
- full RTL of both levels, with the changes after the first freeze recorded in the specification's RTL freeze section
  (clear numbers, group B's scan enable, unknown ownership after an AXI reset, link port registers);
- reference model and the self-checking bench (12 runs, all passing, mutants passing at both levels), with directed
  tests for the three cases of the second review, each seen to fail on the design before the change;
- constraints in the func, shift and capture modes at both levels;
- synthesis, floorplan, power grid, scan insertion, placement, clock trees with a balanced shift edge, routing, an ECO
  stage on the routed layout, and GDS of both levels;
- equivalence of the synthesized and placed netlists to the RTL;
- the project's own scripts: scan shift simulation of every chain (with scan_en lowered as the tester does at the top),
  four-state reset check, flat timing, stagger, IR at 1.25 times peak in both modes with IR maps, SLVT share, floorplan
  and chain checks;
- the hand-off views of both levels from the routed layouts (`make handoff`, record "First hand-off of both levels"),
  with the SPEF extracted as sign-off extracts it and every mode's SDC folded into one file;
- CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state reset check, both levels'
  flow through placement, equivalence of the partition's placed netlist, early sign-off at both levels, and the
  floorplan, scan, shift-simulation and SLVT checks of both levels.

Open or left as they are:
- the top's early sign-off runs on its synthesized netlist, because on its placed DEF with the partition's abstract
  views the timer stopped (openroad exited with -11);
- the check of both groups' scan enables against the port is part of the project's bench build only, not of the
  sign-off bench, since it reads the partitions' scan_en pins;
- mutant survivors that stand: a link-side reset synchronizer's test_mode inverted, a window read enable's corner term
  stuck at 1 (an extra macro read), and at the top those listed in the run record;
- the pipeline model leaves out the clear number, and neither model has the link port registers, for the reasons
  given in the specification.

## Use

The machine's `signoff` command is the project's sign-off and must be installed, together with the tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make check` | the test command of CI: function checks with mutants, both levels through placement, equivalence, early sign-off, floorplan and scan checks |
| `make all` | both levels through placement, the partition's abstracts and the layout pictures |
| `make layout-hzf_part layout-hzf_top` | clock trees, routing, GDS and the partition's hand-off views |
| `make own` | the project's own reset, stagger, flat timing and IR scripts on the routed levels |
| `make bench` | the 12 bench runs and two random-start runs of test=resets in Verilator, with the macro probes (`make sim` in the four-state simulator) |
| `make signoff` | both levels to GDS, the whole sign-off of each, the project's own scripts and the hand-off views (outside CI) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, from the routed layouts (see the integration notes) |
| `make model` | the Murphi models (needs Debian's rumur; not part of CI) |

`build/` holds every result and is never committed. The layout pictures in `doc/images/` are generated from the
routed DEFs by `flow/picture.tcl` and reduced in size, and the IR maps by `scripts/ir_map` from the voltage files of
`scripts/ir_peak`.
