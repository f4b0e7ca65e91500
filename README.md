# Windowren-HZF

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing. It sits on the I/O die between the draw front
end (west) and the draw router (east), mirrors the depth bounds that each of four graphics dies streams over its own
48-bit link, tests every 120-bit draw chunk against them, removes from the chunk's route mask each die on which the chunk
is hidden, and drops the chunk when no die is left. It is built in ASAP7 at 1.125 GHz as four hardened partitions
(`hzf_part`, one per die, each with eight 128 x 64 register-file macros) under a top (`hzf_top`, with the two output
queue macros), with full scan on two staggered shift groups.

![Routed top: four partitions around the spine, queue macros in the east strip](doc/images/hzf_top_routed.png)

Release 1.2 adds a per-die filter bypass to the top by an ECO. The 1.25 GHz grade keeps its die, pins and partition
outline. Release 2.1 lays the grade out anew, and release 2.2 adds STATUS idle to its routed top by an ECO
(level `hzf_top_1250_eco`). Release 3.0 is a compact derivative at 1.125 GHz for a smaller I/O die: release 2.2's
function in a 279.6 x 175.0 um top around partitions of 113.6 x 74.0 um at 65% utilization or more, both laid out anew
(levels `hzf_part_compact` and `hzf_top_compact`; specification, section Compact derivative). Release 3.1 lays the
compact levels out again in the same outline, pins and bumps with the causes of 3.0's hold cells, power and input
hold fixed: 856 hold cells in the partition against 3,174, and every input group of the top within 15 ps of hold beyond
its margin. Release 3.2 holds s_axi_bvalid and s_axi_rvalid low from the assertion of axi_rst_n, as AXI requires of a
slave in reset, in every top. The tops are laid out again with the same dies, pins and bumps, and release 2.2's top is
now a functional ECO on release 2.1's, as release 1.2's is on release 1.1's; the partitions are unchanged.

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst)
and the release notes in [doc/release.rst](doc/release.rst).

## Results

Every figure comes from the run "Release 3.2 sign-off", one `make -j 2 signoff SIGNOFF_RECORD=--record` from a clean
checkout of commit `e0d0188` with an empty build folder (record in [runs/](runs/index.rst)). It stopped at
hzf_top_1250_eco on the ECO's own bound of nets routed again; with that miss listed in signoff/pending at commit
`0617e16`, the remaining sign-off runs and the project's scripts ran on the same build. Partitions are byte for byte
as in release 3.1. The column heads name the release whose function each level carries, as rebuilt in release 3.2. The
limits are those of releases 1.2 and 2.1 unless the row names the compact derivative's own.

| Target | Limit | hzf_part (1.2) | hzf_top_eco (1.2) | hzf_part_1250 (2.1) | hzf_top_1250 (2.1) | hzf_top_1250_eco (2.2) | hzf_part_compact (3.x) | hzf_top_compact (3.2) |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed) | SIGNOFF OPEN (30 passed; goals: 237 nets routed again against the ECO's bound of 230, signoff/pending) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (31 passed), ports frozen against release 2.2 |
| die area | 10,100 um2 partition, 57,600 um2 top | 124.3 x 81.0 um, 10,069 um2 | 301.0 x 189.0 um, 56,888 um2 | 124.3 x 81.0 um, 10,069 um2 | 301.0 x 189.0 um, 56,888 um2 | 301.0 x 189.0 um, 56,888 um2 | 113.6 x 74.0 um, 8,405 um2 (8,500 allowed) | 279.6 x 175.0 um, 48,921 um2 (49,500 allowed) |
| routed utilization | 54% in the partition | 54.3% | | 54.2% | | | 65.0% (at least 65%) | |
| setup slack, func SS / FF | at least 0 (grade's aim +15 ps) | +65.9 / +190.6 ps | +12.6 / +215.6 ps | +16.6 / +142.1 ps | +17.7 / +193.1 ps | +16.2 / +193.3 ps | +28.1 / +181.4 ps | +31.2 / +273.1 ps |
| hold slack, func SS / FF | at least 0 (grade's aim +5 ps) | +33.5 / +10.4 ps | +41.1 / +13.3 ps | +31.1 / +10.0 ps | +10.9 / +5.5 ps | +9.8 / +5.5 ps | +38.0 / +9.3 ps | +19.9 / +5.1 ps |
| flat setup between registers, func SS / FF | at least 0 (grade's aim +15 ps) | | +45.7 / +312.6 ps | | +20.8 / +250.8 ps | +19.2 / +250.2 ps | | +34.2 / +288.7 ps |
| flat hold between registers, func SS / FF | at least 0 (grade's aim +5 ps) | | +38.2 / +11.2 ps | | +10.3 / +6.7 ps | +9.4 / +4.8 ps (signoff/pending) | | +19.3 / +6.6 ps |
| input hold beyond need above the 5 ps margin, worst group | at most 15 ps (grade's aim) | | | | 28.8 ps on route_out_credit, five groups over (signoff/pending) | 30.1 ps on scan_in, five groups over (signoff/pending) | | 35.8 ps on route_out_credit, three groups over (signoff/pending) |
| flow against sign-off, the level's 20 worst setup endpoints at func SS | within 10 ps (aim) | | 25.8 ps below at most, mean -16.5 ps (signoff/pending) | | 9.7 ps at most, mean +3.6 ps | 9.8 ps at most, mean +3.5 ps | 13.3 ps at most, mean +4.6 ps (signoff/pending) | 9.1 ps at most, mean +1.8 ps |
| latency, chunk rate, update rate | at most 11 cycles, 100%, 100% | | 9 cycles, 100%, 100% | | 9 cycles, 100%, 100% | 9 cycles, 100%, 100% | | 9 cycles, 100%, 100% |
| static IR at 1.25 x peak, func, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.245% / 0.305% | 1.005% / 1.075% | 0.277% / 0.213% | 1.073% / 1.129% | 1.073% / 1.129% | 0.268% / 0.316% | 1.080% / 1.157% |
| static IR at 1.25 x peak, shift, VDD / VSS (estimate) | 0.6% partition, 2.4% top | 0.094% / 0.116% | 0.464% / 0.423% | 0.094% / 0.099% | 0.439% / 0.425% | 0.441% / 0.425% | 0.110% / 0.124% | 0.455% / 0.473% |
| sign-off IR at workload power, VDD / VSS (estimate) | 0.48% partition, 1.92% top | 0.121% / 0.154% | 0.470% / 0.921% | 0.171% / 0.135% | 0.514% / 1.008% | 0.514% / 1.008% | 0.155% / 0.184% | 0.535% / 1.063% |
| power, func at the workload (TT, estimate) | 210 mW at the grade's top | 39.8 mW | 171.8 mW, partitions included | 43.5 mW | 188.5 mW, partitions included | 188.6 mW, partitions included | 39.9 mW | 172.5 mW, partitions included (aim 171.8 mW, signoff/pending) |
| SLVT share of cells | at most 35% | 1.5% | 8.1% | 0.4% | 3.9% | 4.0% | 1.4% | 3.1% |
| scan chains | 8 per partition, 6 at top, within 10% | 8 x 507 to 508 | 325, 331, 324 (A), 303, 302, 302 (B) | 8 x 507 to 508 | 328, 328, 328 (A), 309, 308, 308 (B) | 331, 328, 328 (A), 310, 308, 308 (B) | 8 x 507 to 508 | 329, 329, 329 (A), 309, 309, 308 (B) |
| stagger of the shift edges, SS / FF | at least 1.0 ns | | 1058.8 / 1136.3 ps | | 1096.1 / 1151.9 ps | 1097.5 / 1151.9 ps | | 1091.9 / 1149.7 ps |
| placed cells, macros | about 101,000 placed, 34 | 19,030, 8 | 10,879, 2 (ECO: 348 added, 59 removed) | 18,932, 8 | 10,758, 2 | 10,846, 2 (ECO: 108 added, 20 removed) | 18,861 (856 hold cells), 8 | 10,945 (111 spare cells, 470 hold cells), 2 |
| DRC, router markers, LVS | none | 0 (36 of 117 windows), 0, pass | 0 (118 of 589 windows), 0, pass | 0 (36 of 117 windows), 0, pass | 0 (118 of 589 windows), 0, pass | 0 (118 of 589 windows), 0, pass | 0 (36 of 96 windows), 0, pass | 0 (101 of 504 windows), 0, pass |
| mutants caught, all / control | sign-off's bars | 100% / 95% | 90% / 95% | 100% / 95% | 90% / 95% | 90% / 95% | 100% / 95% | 90% / 95% |

## Status

Release 3.2. The figures above come from commit `e0d0188` (run "Release 3.2 sign-off"), with signoff/pending as of
`0617e16` for the last three sign-off runs and the project's scripts: SIGNOFF PASS at six levels (hzf_part 29 checks
passed, hzf_top_eco 31, hzf_part_1250 29, hzf_top_1250 31, hzf_part_compact 29, hzf_top_compact 31) and SIGNOFF OPEN at
hzf_top_1250_eco (30 checks passed, goals open), whose ECO routes 237 nets again against its own bound of 230. Every
script of the project passed except the port reference check on the compact top. The release bars (`signoff run
--release`) were not judged in this release, for want of time after the run. Later commits change documents and run
records, and `4a8fb86` folds the two ECOs' frozen list rules into one make macro that gives the same commands. The unmet
aims, the ECO bound and the failing check stand in signoff/pending (ten rows), and the full lists are in the release
notes (section Figures of the releases in production).

Closed:
- Release 3.2: s_axi_bvalid and s_axi_rvalid are low from the assertion of axi_rst_n, in every mode and every top, with
  a directed test at the ports (`make axi-reset`) that fails on the slave before the change (`make axi-reset-fault`),
  the path from the pin declared false in the constraints with its reason, and every top laid out again in its die,
  pins and bumps (record "AXI reset of the register slave").
- Release 1.2's die bypass, made as an ECO on release 1.1's routed top, with its frozen check and equivalence.
- Release 2.1 of the grade, with the top's cones restructured and proven equal to release 1.2's and 111 spare cells.
- Release 2.2's STATUS idle and idle_present, now a functional ECO on release 2.1's routed top, with its bench, proofs,
  frozen check and equivalence. Its former metal-only change is kept in `eco/metal_change/` outside the build and CI;
  it runs at commit `0a4bc08`.
- Release 3.0, the compact derivative: the outline frozen from a first routed partition at 66%, the macro row's height
  and pairs judged at the global route, the released pins mapped onto the new edges, 6 x 4 bumps, both levels signed
  off with their hand-off views and IR maps (record "Compact floorplan").
- Release 3.1 of the compact derivative, at the causes found in release 3.0's reports (record "Causes of the compact
  partition's hold cells and power"), with 856 hold cells in the partition against 3,174 and the partition's abstract
  kept as release 3.0's (record "Compact partition of release 3.1").
- The project's own checks on every layout, the hand-off views of both grades, and CI.

Open:
- Release 2.2's ECO routes 237 nets again at sign-off against its own bound of 230, which left out the nets that the
  incremental route moves beside the change (signoff/pending); the level is not signed off.
- The grade's tops keep up to 28.8 ps (release 2.1) and 30.1 ps (release 2.2) of input hold beyond the 5 ps margin
  against the aim of 15 ps, on route_out_credit, the scan inputs, scan_en, link0 and s_axi: the repair's delay cells
  come in steps of 10 to 40 ps at FF, and the grade's flow has no hold trim stage.
- Release 2.2's flat hold reads +4.8 ps in func at FF on the ECO's own path (aim +5 ps), since its ECO repairs hold to
  release 1.2's margin of 0 ps.
- Release 1.2's top reads 25.8 ps from sign-off at its worst setup endpoints (aim: within 10 ps), and keeps up to
  60.8 ps of input hold surplus.
- The compact top draws 172.5 mW at the workload against release 1.2's 171.8 mW, from its partition's longer
  wires around the macro row, and its partition's flow reads up to 13.3 ps above sign-off at its worst setup ends
  (signoff/pending).
- The compact top keeps up to 35.8 ps of input hold beyond need above the 5 ps margin on route_out_credit in func at
  FF, 22.4 ps on link2's inputs and 16.2 ps on scan_en (aim 15 ps), against 13.9 ps in release 3.1, although its hold
  trim ran (signoff/pending).
- The project's port reference check fails on the compact top: link0's inputs read 13.6 ps of hold in shift and capture
  at FF in the flow against sign-off's 19.1 ps, 5.4 ps apart against the check's 5 ps (signoff/pending).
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
| `make layout-hzf_top_1250_eco` | release 2.2's ECO on release 2.1's routed top |
| `make axi-reset`, `make axi-reset-fault` | the register slave's valids through an AXI reset at the top's ports; the same test on the slave without the mask, which must fail |
| `make compact`, `make own-compact` | the compact levels from synthesis to GDS and views; the project's scripts on them |
| `make bench`, `make sim` | the bench runs in Verilator with the macro probes, or in the four-state simulator |
| `make formal-grade`, `make formal-status` | the proofs of release 2.1's and release 2.2's tops |
| `make own`, `make own-1250` | the project's own scripts on the routed levels of release 1.2, or of the grade |
| `make handoff` | the hand-off views of both grades and of release 2.2's top in `build/handoff/` |
| `make signoff` | the seven levels to GDS, the hand-off views, the whole sign-off and every project script (outside CI; `SIGNOFF_RECORD=--record` renews the recorded figures, `--release` judges the release bars) |

The other targets are in the release notes (section Make targets). `build/` holds every result and is never committed.
