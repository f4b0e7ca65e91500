# Windowren-HZF

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing. It sits on the I/O die between the draw front
end (west) and the draw router (east), mirrors the depth bounds that each of four graphics dies streams over its own
48-bit link, tests every 120-bit draw chunk against them, removes from the chunk's route mask each die on which the chunk
is hidden, and drops the chunk when no die is left. It is built in ASAP7 at 1.125 GHz as four hardened partitions
(`hzf_part`, one per die, each with eight 128 x 64 register-file macros) under a top (`hzf_top`, with the two output
queue macros), with full scan on two staggered shift groups.

![Routed top: four partitions around the spine, queue macros in the east strip](doc/images/hzf_top_routed.png)

Release 1.2 adds a per-die filter bypass to the top by an ECO. The 1.25 GHz grade keeps its die, pins and partition
outline. Release 2.1 lays the grade out anew, and release 2.2 changes its routed top in metal alone to add STATUS idle
(level `hzf_top_1250_eco`). Release 3.0 is a compact derivative at 1.125 GHz for a smaller I/O die: release 2.2's
function in a 279.6 x 175.0 um top around partitions of 113.6 x 74.0 um at 65% utilization or more, both laid out anew
(levels `hzf_part_compact` and `hzf_top_compact`; specification, section Compact derivative). Release 3.1 lays the
compact levels out again in the same outline, pins and bumps with the causes of 3.0's hold cells, power and input
hold fixed: 856 hold cells in the partition against 3,174, and every input group of the top within 15 ps of hold beyond
its margin.

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst)
and the release notes in [doc/release.rst](doc/release.rst).

## Results

Every figure comes from the run "Release 3.1 sign-off", one `make -j 2 signoff SIGNOFF_RECORD=--release` from a clean
checkout of commit `ad43a12` with an empty build folder, whose sign-off runs were release runs (record in
[runs/](runs/index.rst)). Releases 1.2, 2.1 and 2.2 came out byte for byte as at release 3.0's commit `a3178c9`, and so
as in the run "Release 2.2 sign-off", so their figures are unchanged. Release 2.2's column gives the figures that the
release notes list for the changed top. The compact columns are release 3.1's; release 3.0's are in the release notes.
The limits are those of releases 1.2 and 2.1 unless the row names the compact derivative's own.

| Target | Limit | hzf_part (1.2) | hzf_top_eco (1.2) | hzf_part_1250 (2.1) | hzf_top_1250 (2.1) | hzf_top_1250_eco (2.2) | hzf_part_compact (3.1) | hzf_top_compact (3.1) |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed), frozen 18 of 18 | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed), ports frozen against release 2.2 |
| die area | 10,100 um2 partition, 57,600 um2 top | 124.3 x 81.0 um, 10,069 um2 | 301.0 x 189.0 um, 56,888 um2 | 124.3 x 81.0 um, 10,069 um2 | 301.0 x 189.0 um, 56,888 um2 | 301.0 x 189.0 um, 56,888 um2 | 113.6 x 74.0 um, 8,405 um2 (8,500 allowed) | 279.6 x 175.0 um, 48,921 um2 (49,500 allowed) |
| routed utilization | 54% in the partition | 54.3% | | 54.2% | |  | 65.0% (at least 65%) | |
| setup slack, func SS / FF | at least 0 (grade's aim +15 ps) | +65.9 / +190.6 ps | +44.6 / +240.8 ps | +16.6 / +142.1 ps | +22.1 / +187.2 ps | +20.6 / +187.2 ps | +28.1 / +181.4 ps | +24.6 / +273.6 ps |
| hold slack, func SS / FF | at least 0 (grade's aim +5 ps) | +33.5 / +10.4 ps | +44.2 / +13.9 ps | +31.1 / +10.0 ps | +22.4 / +6.7 ps | +6.7 ps, worst mode and corner | +38.0 / +9.3 ps | +21.8 / +6.5 ps |
| flat setup between registers, func SS / FF | at least 0 (grade's aim +15 ps) | | +38.1 / +298.0 ps | | +20.8 / +259.0 ps | +20.8 ps at SS | | +27.4 / +291.6 ps |
| flat hold between registers, func SS / FF | at least 0 (grade's aim +5 ps) | | +29.1 / +11.2 ps | | +14.9 / +6.8 ps | +6.8 ps, worst mode and corner | | +22.1 / +6.8 ps |
| input hold beyond need above the 5 ps margin, worst group | at most 15 ps (grade's aim) | |  | | 17.9 ps on scan_en, 13.3 ps at most on the others | 17.9 ps on scan_en | | 13.9 ps on link0 (shift), every group within 15 ps |
| flow against sign-off, the level's 20 worst setup endpoints at func SS | within 10 ps (aim) | | 17.6 ps below | | 11.0 ps at most, mean +4.9 ps | 11.0 ps at most, mean +2.4 ps | 13.3 ps at most, mean +4.6 ps (signoff/pending) | 12.6 ps at most, mean +4.3 ps (signoff/pending) |
| latency, chunk rate, update rate | at most 11 cycles, 100%, 100% | | 9 cycles, 100%, 100% | | 9 cycles, 100%, 100% | 9 cycles, 100%, 100% | | 9 cycles, 100%, 100% |
| static IR at 1.25 x peak, func, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.245% / 0.305% | 1.020% / 1.068% | 0.277% / 0.213% | 1.075% / 1.129% | 1.075% / 1.129% | 0.268% / 0.316% | 1.093% / 1.241% |
| static IR at 1.25 x peak, shift, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.094% / 0.116% | 0.464% / 0.421% | 0.094% / 0.099% | 0.445% / 0.429% | | 0.110% / 0.124% | 0.455% / 0.475% |
| sign-off IR at workload power, VDD / VSS (estimate) | 0.48% partition, 1.92% top | 0.121% / 0.154% | 0.470% / 0.921% | 0.171% / 0.135% | 0.514% / 1.008% | 1.008% on the worse rail | 0.155% / 0.184% | 0.535% / 1.063% |
| power, func at the workload (TT, estimate) | 210 mW at the grade's top | 39.8 mW | 171.8 mW, partitions included | 43.5 mW | 188.6 mW, partitions included | 188.7 mW, partitions included | 39.9 mW | 172.6 mW, partitions included (aim 171.8 mW, signoff/pending) |
| SLVT share of cells | at most 35% | 1.5% | 8.9% | 0.4% | 5.1% | 5.1% (no cell changed) | 1.4% | 2.5% |
| scan chains | 8 per partition, 6 at top, within 10% | 8 x 507 to 508 | 325, 331, 324 (A), 303, 302, 302 (B) | 8 x 507 to 508 | 328, 328, 328 (A), 309, 308, 308 (B) | | 8 x 507 to 508 | 6 chains of 308 to 329 (A and B) |
| stagger of the shift edges, SS / FF | at least 1.0 ns | | 1082.2 / 1138.9 ps | | 1085.7 / 1139.4 ps | 1085.6 / 1139.4 ps | | 1077.3 / 1140.2 ps |
| placed cells, macros | about 101,000 placed, 34 | 19,030, 8 | 10,716, 2 | 18,932, 8 | 10,987, 2 | 10,987, 2 (0 added, removed, moved or resized) | 18,861 (856 hold cells), 8 | 10,786 (111 spare cells, 552 hold cells), 2 |
| DRC, router markers, LVS | none | 0 (36 of 117 windows), 0, pass | 0 (118 of 589 windows), 0, pass | 0 (36 of 117 windows), 0, pass | 0 (118 of 589 windows), 0, pass | | 0 (36 of 96 windows), 0, pass | 0 (101 of 504 windows), 0, pass |
| mutants caught, all / control | sign-off's bars | 100% / 95% | 90% / 95% | 100% / 95% | 90% / 95% | 90% / 95% | 100% / 95% | 90% / 95% |

## Status

Release 3.1. The figures above come from commit `ad43a12` (run "Release 3.1 sign-off"): one clean make signoff, whose
`signoff run --release` gave SIGNOFF PASS at all seven levels with nothing open (hzf_part 30 checks passed,
hzf_top_eco 32, hzf_part_1250 30, hzf_top_1250 32, hzf_top_1250_eco 32, hzf_part_compact 30, hzf_top_compact 32), and
every script of the project passed. Later commits change documents and run records, and abd2c11 renames the macro
clock setting and moves one shared procedure of the flow; all eight levels rebuilt at abd2c11 gave DEF, netlist, GDS,
SPEF and views byte for byte those of the run. The
project's unmet aims stand in signoff/pending (nine rows, three of them the compact levels'), and the full lists are in
the release notes (section Figures of the releases in production).

Closed:
- Release 1.2's die bypass, made as an ECO on release 1.1's routed top, with its frozen check and equivalence.
- Release 2.1 of the grade, with the top's cones restructured and proven equal to release 1.2's and 111 spare cells.
- Release 2.2's STATUS idle and idle_present, made in metal alone on release 2.1's routed top, with its bench and proofs.
- Release 3.0, the compact derivative: the outline frozen from a first routed partition at 66%, the macro row's height
  and pairs judged at the global route, the released pins mapped onto the new edges, 6 x 4 bumps, both levels signed
  off with their hand-off views and IR maps (record "Compact floorplan").
- Release 3.1 of the compact derivative, at the causes found in release 3.0's reports (record "Causes of the compact
  partition's hold cells and power"): the constraints read before the global route so that the router routes the
  clock trees, the write clock gates beside their macros' pins, the hold margin and the extraction from measured gaps,
  and a hold trim of the top's inputs. The partition carries 856 hold cells against 3,174, every input group of the top
  keeps at most 13.9 ps of hold beyond its margin, and the partition's abstract keeps release 3.0's size and pins
  (record "Compact partition of release 3.1").
- The project's own checks on every layout, the hand-off views of both grades, and CI.

Open:
- scan_en at the grade's top keeps 17.9 ps of hold above the 5 ps margin in capture at FF (aim: at most 15 ps). Its one
  delay cell, hold6318 (HB3xp67), gives 34.5 ps at FF, and a bypass would leave about -11.6 ps. A substitute in metal
  was not tried: the HB3's load moved onto a spare buffer, or a pair of spare inverters, of about 17 to 31 ps at FF,
  with the HB3 left placed and its output open. Release 2.2 was a metal-only change aimed at STATUS idle with the spares
  planned for it, and the substitute would have needed spare buffers near the scan_en port in the west strip beside
  those the change used and a new hold and setup check of the scan-enable tree's root at capture. It was not worked out
  before the release and is left as the next metal-only option.
- The flow reads the grade top's 20 worst setup endpoints up to 11.0 ps from sign-off (aim: within 10 ps).
- The compact top draws 172.6 mW at the workload against release 1.2's 171.8 mW: the compact partition routes 11% more
  signal wire than release 1.2's around its macro row, and a placement density that shortened it left the routed
  partition under the 65% floor (signoff/pending).
- The flow reads the compact levels' 20 worst setup endpoints up to 13.3 ps (partition, long M6 nets) and 12.6 ps (top,
  scan inputs and counters) above sign-off, against the aim of 10 ps (signoff/pending).
- The IR and power figures rest on typical-only macro views, and sign-off's DRC samples windows of the larger dies.

## Use

The machine's `signoff` command is the project's sign-off and a tool the project needs. It must be installed, together
with the tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator and Python 3. A level is signed off
only when `signoff` gives SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make check` | the test command of CI: function checks, proofs, all six laid-out levels through placement, equivalence, early sign-off, floorplan and scan checks |
| `make all` | both levels through placement, the partition's abstracts and the placed pictures |
| `make layout-hzf_part layout-hzf_top_eco` | release 1.2's levels to GDS, with the ECO on release 1.1's routed top |
| `make grade-1250` | the 1.25 GHz grade's levels from synthesis to GDS and views, in the released die and pins |
| `make layout-hzf_top_1250_eco` | release 2.2's metal-only change on release 2.1's routed top |
| `make compact`, `make own-compact` | release 3.1's compact levels from synthesis to GDS and views; the project's scripts on them |
| `make bench`, `make sim` | the bench runs in Verilator with the macro probes, or in the four-state simulator |
| `make formal-grade`, `make formal-status` | the proofs of release 2.1's and release 2.2's tops |
| `make own`, `make own-1250` | the project's own scripts on the routed levels of release 1.2, or of the grade |
| `make handoff` | the hand-off views of both grades and of release 2.2's top in `build/handoff/` |
| `make signoff` | the seven levels to GDS, the hand-off views, the whole sign-off and every project script (outside CI; `SIGNOFF_RECORD=--record` renews the recorded figures, `--release` judges the release bars) |

The other targets are in the release notes (section Make targets). `build/` holds every result and is never committed.
