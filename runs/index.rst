Runs
====

Every run of the flow that decided something has a record in this folder. Figures are at the slow corner (SS) with the
flow's constraints, 5% OCV (10% on the register-file macros) and 25 ps of setup uncertainty. Placement figures use
ideal clocks, so hold is not judged before the clock tree. A dash means the stage had not produced the figure.

.. list-table::
   :header-rows: 1

   * - Run (UTC)
     - Level
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - 2026-12-22 22:22
     - hzf_part
     - placement
     - -320
     - -99.1
     - -
     - -
     - -
     - 4,606 (synthesis, macros included)
     - Partition, first placement on the real RTL
   * - 2026-12-22 22:26
     - hzf_part
     - placement
     - -344
     - -67.7
     - -
     - -
     - -
     - 4,606
     - Partition, first placement on the real RTL
   * - 2026-12-22 22:55
     - hzf_part
     - placement
     - -240 (density 0.62) to -190 (0.80)
     - -13.3 to -9.8
     - -
     - -
     - -
     - 4,590
     - Partition, placement density
   * - 2026-12-22 23:00
     - hzf_part
     - placement
     - +51
     - 0
     - -
     - -
     - -
     - 4,620
     - Port buffers in the partition
   * - 2026-12-22 23:00
     - hzf_top
     - placement
     - -805
     - -114
     - -
     - -
     - -
     - -
     - Both levels placed within target
   * - 2026-12-22 23:05
     - hzf_part
     - placement, grid estimate
     - -
     - -
     - -
     - 2 gcell edges
     - -
     - -
     - Partition grid, M5 strap pitch
   * - 2026-12-22 23:10
     - hzf_part
     - placement
     - +39
     - 0
     - -
     - -
     - -
     - 4,620
     - Partition core size against the floorplan check
   * - 2026-12-22 23:40
     - hzf_part
     - placement
     - +43.9
     - 0
     - -
     - 2 gcell edges
     - -
     - 4,620
     - Both levels placed within target
   * - 2026-12-22 23:40
     - hzf_top
     - placement
     - +28.4
     - 0
     - -
     - 44 gcell edges
     - -
     - -
     - Both levels placed within target
   * - 2026-12-23 00:00
     - hzf_part
     - routed, GDS
     - +37.5 (flow, extracted)
     - 0
     - +29.9 SS, +8.3 FF
     - 0
     - 0
     - -
     - Partition routed
   * - 2026-12-23 00:21
     - hzf_top
     - routed, GDS
     - -
     - -
     - -
     - -
     - 227 router markers
     - -
     - Top routing markers, in a scratch copy
   * - 2026-12-23 00:31
     - hzf_part
     - sign-off
     - +51.3
     - 0
     - +2.3 (shift, FF)
     - 0
     - 0
     - 2,898
     - Partition sign-off
   * - 2026-12-23 01:35
     - hzf_top
     - routed, GDS
     - -141.5 (flow, extracted)
     - -
     - +5.1 SS, -4.7 FF
     - 792 tracks
     - 0
     - -
     - Top hold on extracted wires
   * - 2026-12-23 01:57
     - hzf_top
     - routed, GDS
     - -136.8 (flow, extracted)
     - -0.52
     - +41.9 SS, +11.5 FF
     - 792 tracks
     - 0
     - -
     - Top hold on extracted wires
   * - 2026-12-23 02:51
     - hzf_part
     - sign-off, SIGNOFF PASS
     - +51.3
     - 0
     - +2.3
     - 0
     - 0
     - 2,898
     - First full pass at both levels
   * - 2026-12-23 03:00
     - hzf_top
     - sign-off, slack open
     - -136.7
     - -0.53
     - +3.7
     - 792 tracks
     - 0
     - 1,651
     - First full pass at both levels
   * - 2026-12-23 03:48
     - hzf_part
     - routed, old RTL with new link budgets
     - -
     - -
     - -
     - -
     - 311 router markers
     - -
     - Partition macro pin phase
   * - 2026-12-23 03:55
     - both
     - bench on RTL before and after
     - -
     - -
     - -
     - -
     - -
     - -
     - Review cases on the design before and after the change
   * - 2026-12-23 04:01
     - hzf_part
     - routed
     - -
     - -
     - -
     - -
     - 444 router markers
     - -
     - Partition macro pin phase
   * - 2026-12-23 04:08
     - hzf_part
     - routed, macros on one site phase
     - -
     - -
     - -
     - -
     - 6, then 3, 6, 3 router markers
     - -
     - Partition macro pin phase
   * - 2026-12-23 04:20
     - hzf_part
     - routed, GDS, views
     - -
     - -
     - -
     - -
     - 0
     - -
     - Partition macro pin phase
   * - 2026-12-23 04:24
     - hzf_top
     - sign-off slack and clocks
     - -428.9
     - -
     - -551.8
     - -
     - -
     - -
     - Top link port registers and shift edges
   * - 2026-12-23 04:35
     - hzf_top
     - sign-off slack and clocks
     - -14.4
     - -
     - -173.9
     - -
     - -
     - -
     - Top link port registers and shift edges
   * - 2026-12-23 04:42
     - hzf_top
     - sign-off slack and clocks
     - +12.7
     - -
     - -101.4
     - -
     - -
     - -
     - Top link port registers and shift edges
   * - 2026-12-23 04:52
     - hzf_top
     - sign-off slack and clocks
     - -4.1
     - -
     - +22.5
     - -
     - -
     - -
     - Top link port registers and shift edges
   * - 2026-12-23 04:58
     - hzf_top
     - sign-off slack and clocks, more route margin
     - -99.2
     - -0.36
     - +21.9
     - -
     - -
     - -
     - Top link port registers and shift edges
   * - 2026-12-23 05:05
     - hzf_top
     - ECO stage, sign-off slack and clocks
     - +19.3
     - 0
     - +22.5
     - -
     - 0
     - -
     - Top link port registers and shift edges
   * - 2026-12-23 05:13
     - hzf_part
     - sign-off, FAIL electrical
     - +65.6
     - 0
     - +9.4
     - -
     - 0
     - 2,959
     - First whole runs after the changes
   * - 2026-12-23 05:25
     - hzf_top
     - early sign-off on the placed DEF, timer stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - First whole runs after the changes
   * - 2026-12-23 05:29
     - hzf_part
     - sign-off, SIGNOFF PASS
     - +74.5
     - 0
     - +5.5
     - -
     - 0
     - 2,950
     - First whole runs after the changes
   * - 2026-12-23 05:40
     - hzf_top
     - sign-off, FAIL gatesim and drc
     - +38.6
     - 0
     - +21.4
     - -
     - 6 (M4.S.2)
     - 1,787
     - First whole runs after the changes
   * - 2026-12-23 06:02
     - hzf_part
     - sign-off drc, two seeds, M5 offset 0.378 um
     - -
     - -
     - -
     - -
     - 0
     - -
     - First whole runs after the changes
   * - 2026-12-23 06:13
     - hzf_top
     - sign-off slack, clocks, electrical
     - +69.6
     - 0
     - +18.4
     - -
     - -
     - -
     - Second full pass at both levels
   * - 2026-12-23 06:19
     - hzf_part
     - sign-off, SIGNOFF PASS
     - +78.7
     - 0
     - +1.1
     - -
     - 0
     - 2,945
     - Second full pass at both levels
   * - 2026-12-23 06:35
     - hzf_top
     - sign-off, SIGNOFF PASS
     - +69.6
     - 0
     - +18.4
     - -
     - 0
     - 1,752
     - Second full pass at both levels
   * - 2026-12-23 06:45
     - both
     - CI on a clean clone, passed in 9.1 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - Second full pass at both levels
   * - 2026-12-23 07:05
     - both
     - rebuilt from the clock tree, DEFs byte-identical
     - -
     - -
     - -
     - -
     - -
     - -
     - Second full pass at both levels
   * - 2026-12-23 07:38
     - hzf_part
     - GDS, outline at 54% (124.3 x 81.0 um), sign-off slack
     - +24.7
     - 0
     - +2.4 (shift FF, cfg_reverse_z)
     - -
     - 0
     - 2,931 routed, 53.8%
     - Closure at the 54% outline
   * - 2026-12-23 07:44
     - hzf_top
     - clock tree, skew bound 20 ps (scratch copy), dropped
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure at the 54% outline
   * - 2026-12-23 07:48
     - hzf_top
     - GDS, scan clock nets as clock nets and ECO shift trim (scratch copy)
     - +38.7 (flow)
     - 0
     - +10.4 (flow)
     - -
     - 0
     - 1,709 routed
     - Closure at the 54% outline
   * - 2026-12-23 07:51
     - hzf_part
     - GDS, test budgets in the flow SDC, ECO hold to margin, sign-off slack
     - +78.0
     - 0
     - +12.6
     - -
     - 0
     - 2,956 routed, 54.0%
     - Closure at the 54% outline
   * - 2026-12-23 07:51
     - both
     - IR script with the workload's own activity, at 37f2c75 on the layouts of 18c5a95
     - -
     - -
     - -
     - -
     - -
     - func VDD 0.246% / 1.016%
     - Release 1.0 sign-off (method in the specification)
   * - 2026-12-23 07:52
     - hzf_top
     - GDS on the refitted partition, sign-off slack
     - +40.4
     - 0
     - +25.0
     - -
     - 0
     - 1,746 routed, 5,592 hold buffers
     - Closure at the 54% outline
   * - 2026-12-23 07:59
     - both
     - hand-off views from the routed layouts, 63 s
     - -
     - -
     - -
     - -
     - -
     - -
     - First hand-off of both levels
   * - 2026-12-23 07:59
     - hzf_top
     - GDS, no skew on purpose (scratch copy), identical, dropped
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure at the 54% outline
   * - 2026-12-23 08:02
     - hzf_top
     - early sign-off on the placed .odb: the timer refused the database
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure at the 54% outline
   * - 2026-12-23 08:03
     - hzf_top
     - GDS, hold margin 5 ps
     - +41.4 (flow)
     - 0
     - +13.8 (flow)
     - -
     - 0
     - 1,680 routed, 4,651 hold buffers
     - Closure at the 54% outline
   * - 2026-12-23 08:03
     - hzf_top
     - early sign-off on the placed DEF, 53 s, SIGNOFF PARTIAL with every judged check passing
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure at the 54% outline
   * - 2026-12-23 08:06
     - both
     - GDS, read pointer hold uncertainty 60 ps, sign-off slack
     - +38.9 / -
     - 0
     - +11.2 / -
     - -
     - 0
     - flat hold shift FF +2.6
     - Closure at the 54% outline
   * - 2026-12-23 08:07
     - both
     - make model at 2 threads, 2 min 22 s, every model and fail variant as expected
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.0 sign-off
   * - 2026-12-23 08:12
     - hzf_top
     - GDS, hold margin just under zero (scratch copy), sign-off slack
     - +27.2
     - 0
     - +13.7
     - -
     - 0
     - 1,500 routed, 2,573 hold buffers
     - Closure at the 54% outline
   * - 2026-12-23 08:15
     - both
     - faults of the project's scripts, signoff --only faults on copies of both configurations, 10 of 10 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.0 sign-off
   * - 2026-12-23 08:26
     - hzf_top
     - GDS, inputs 10 ps beyond their budgets
     - +21.8 (flow)
     - 0
     - +1.0 (flow)
     - -
     - 0
     - flat hold shift FF -5.4 (fifo words)
     - Closure at the 54% outline
   * - 2026-12-23 08:28
     - both
     - GDS, 60 ps on all cross-domain captures
     - +54.0 / +12.8 (flow)
     - 0
     - +11.8 / +0.1 (flow)
     - -
     - 0
     - flat hold shift FF -5.0 (read pointer)
     - Closure at the 54% outline
   * - 2026-12-23 08:31
     - both
     - GDS, 120 / 60 ps on cross-domain captures, sign-off slack
     - +65.9 / +15.3
     - 0
     - +8.0 / +14.6
     - -
     - 0
     - 2,978 / 1,496 routed, 54.3%
     - Closure at the 54% outline
   * - 2026-12-23 08:40
     - hzf_part
     - whole sign-off, trial on the layouts of 08:31
     - +65.9
     - 0
     - +8.0
     - -
     - 0
     - FAIL: goals (pending row to remove), record
     - Closure at the 54% outline
   * - 2026-12-23 08:50
     - both
     - mutants after the new bench tests: partition 30 of 30 and 19 of 20, top 27 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.0 sign-off
   * - 2026-12-23 09:00
     - hzf_top
     - whole sign-off, trial on the layouts of 08:31
     - +15.3
     - 0
     - +14.6
     - -
     - 0
     - FAIL: levels (the partition's trial), record
     - Closure at the 54% outline
   * - 2026-12-23 09:14
     - both
     - make signoff on a clean clone of 4b49b5b, SIGNOFF PASS at both levels
     - +65.9 / +15.3
     - 0
     - +8.0 / +14.6
     - -
     - 0
     - 2,978 / 1,496, 54.3%
     - Release 1.0 sign-off
   * - 2026-12-23 09:46
     - both
     - signoff run --release at f26d0dd, SIGNOFF PASS at both levels
     - +65.9 / +15.3
     - 0
     - +8.0 / +14.6
     - -
     - 0
     - -
     - Release 1.0 sign-off
   * - 2026-12-23 10:12
     - both
     - CI on a clean clone of f094661 with an empty HOME, passed in 7.2 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.0 sign-off
   * - 2026-12-23 10:25
     - both
     - rebuilt from the clock tree after the tidy-up, DEFs and views byte-identical
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.0 sign-off
   * - 2026-12-23 10:39
     - both
     - CI on a clean clone of 5a2a775 with an empty HOME, passed in 7.2 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.0 sign-off
   * - 2026-12-23 12:45
     - hzf_top
     - 1.0 layout read: clock trees, hold cells by interface, hold paths by mode and corner
     - +15.3
     - 0
     - +14.6
     - -
     - -
     - 1,496
     - Top clock distribution and hold repair
   * - 2026-12-23 14:55
     - hzf_top
     - scratch, GDS: no hold repair on the placement estimate
     - -
     - -
     - -
     - -
     - 0
     - -
     - Top clock distribution and hold repair
   * - 2026-12-23 15:05
     - hzf_top
     - scratch, clock tree stage: scan clock trunk, stopped twice (invalid command name NULL)
     - -
     - -
     - -
     - -
     - -
     - -
     - Top clock distribution and hold repair
   * - 2026-12-23 15:10
     - hzf_top
     - scratch, GDS and sign-off slack, electrical, clocks: scan clock trunk, inputs at their budgets
     - +16.7
     - 0
     - +13.9
     - -
     - 0
     - -
     - Top clock distribution and hold repair
   * - 2026-12-23 15:19
     - hzf_top
     - scratch, GDS and sign-off slack, electrical, clocks: with delay cells
     - +44.6
     - 0
     - +13.9
     - -
     - 0
     - -
     - Top clock distribution and hold repair
   * - 2026-12-23 15:31
     - both
     - clean make signoff of d70f6f7, SIGNOFF PASS at both levels
     - +44.6 (top)
     - 0
     - +8.0 (part), +13.9 (top)
     - -
     - 0
     - 2,978 (part), 1,377 (top)
     - Release 1.1 sign-off
   * - 2026-12-23 17:02
     - both
     - signoff run --release at dd81476, SIGNOFF PASS at both levels (30 and 31 passed)
     - +44.6 (top)
     - 0
     - +8.0 (part), +13.9 (top)
     - -
     - 0
     - -
     - Release 1.1 sign-off
   * - 2026-12-23 17:05
     - both
     - CI on a clean clone of c5f1eb8 with an empty HOME, passed in 9.2 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.1 sign-off
   * - 2026-12-23 17:42
     - both
     - rebuilt from the clock tree after the tidy-up at 9a79e6a, DEFs and netlists identical
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.1 sign-off
   * - 2026-12-23 14:34
     - hzf_top
     - scratch, clock tree stage of the 1.0 build stopped ahead of its hold repair, input hold paths read
     - -
     - -
     - -100 (shift SS), -66 (func FF) on chunk_in_data[5]
     - -
     - -
     - -
     - Top clock distribution and hold repair
   * - 2026-12-23 17:04
     - both
     - CI on a clean clone of c5f1eb8 started with an emptied environment: the flow found no FLOW_HOME, stopped by hand after 35 s and run again with only HOME emptied
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.1 sign-off
   * - 2026-12-23 17:44
     - both
     - signoff run --only lock with the pending list's project rows: accepted at both levels, after a first key form (NAME:own:...) was refused
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.1 sign-off
   * - 2026-12-23 19:08
     - hzf_top_eco
     - ECO stage stopped at the patch (ODB-0373, a held port net)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:10
     - hzf_top_eco
     - ECO stage stopped in the dead-gate sweep (a destroyed net read again)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:11
     - hzf_top_eco
     - ECO routed, repair on global-route estimates reached 1.1's nets (291 buffers on 267 start nets); rejected
     - -20.7 (flow)
     - -
     - +4.2 (flow)
     - -
     - 0
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:13
     - hzf_top_eco
     - ECO routed, repair on extracted wires on the patch's nets alone; sign-off setup +39.4 ps, port_buffers failed on s_axi_wdata[7:5]
     - +39.4 (sign-off)
     - 0
     - +14.0 (sign-off)
     - -
     - 0
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:23
     - hzf_top_eco
     - ECO with port buffers and a 30 ps repair aim; frozen, equiv, rtl, DRC, LVS pass, parasitics and power failed on unescaped register names
     - +44.6 (sign-off)
     - 0
     - +13.9 (sign-off)
     - -
     - 0
     - 1,402
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:57
     - hzf_top_eco
     - ECO with escaped register names; frozen, parasitics, electrical, slack, equiv, power and IR pass
     - +44.6 (sign-off)
     - 0
     - +13.9 (sign-off)
     - -
     - 0
     - 1,402
     - Release 1.2 ECO of the top
   * - 2026-12-23 20:38
     - both
     - clean make signoff of 10c3a5d, SIGNOFF PASS at hzf_part (29 passed) and hzf_top_eco (31 passed)
     - +44.6 (top)
     - 0
     - +8.0 (part), +13.9 (top)
     - -
     - 0
     - 2,978 (part), 1,402 (top)
     - Release 1.2 sign-off
   * - 2026-12-23 21:14
     - both
     - signoff run --release at eeb656d, SIGNOFF PASS at hzf_part (30 passed) and hzf_top_eco (32 passed)
     - +44.6 (top)
     - 0
     - +8.0 (part), +13.9 (top)
     - -
     - 0
     - -
     - Release 1.2 sign-off
   * - 2026-12-23 21:52
     - both
     - CI on a clean clone of c4398b6 with an empty HOME, passed in 13.2 minutes (ECO configuration's lock, design, bench and mutants added)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 sign-off
   * - 2026-12-23 18:30
     - hzf_top
     - scratch, flat design of 1.1 in shift at FF, worst hold paths in full: +3.0 ps is the port path link3_valid into u_link_port3.part_valid, +13.0 ps between registers
     - -
     - -
     - +3.0 (ports), +13.0 (registers)
     - -
     - -
     - -
     - Flat timing figure with the ports
   * - 2026-12-23 18:59
     - hzf_top_eco
     - signoff --only lock,design,bench on the patched RTL with the released bench: registers failed (CTRL reads 0xf1), the other runs passed
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:17
     - hzf_top_eco
     - signoff --only frozen on the first complete ECO: placement (62 removed) and clock_tree (7 added flops) failed before the exceptions; start read from the DEF, the database's schema being newer than sign-off's reader
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:36
     - hzf_top_eco
     - signoff --only structure,frozen,equiv,rtl: all passed
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:38
     - hzf_top_eco
     - signoff --only the layout checks: DRC, LVS, routing, grid, macros passed; parasitics, power and IR failed on the unescaped register names; gatesim failed on the released bench
     - -
     - -
     - -
     - -
     - 0
     - 1,402
     - Release 1.2 ECO of the top
   * - 2026-12-23 19:40
     - hzf_top_eco
     - own scripts on the ECO'd top (floorplan, chains, shift simulation, reset check, flat timing, stagger, hold cells, cell classes): all passed
     - -
     - -
     - +13.0 (flat, shift FF)
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 20:36
     - hzf_top_eco
     - signoff --only lock,design,bench with eco/bench.patch: 21 of 21 items, chunk and update rate 100%, latency 9
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 20:40
     - hzf_top_eco
     - scratch hand-off and clock tree report from the ECO'd top: 17 top views, manifest written
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 ECO of the top
   * - 2026-12-23 21:25
     - hzf_top_eco
     - make bench-eco on the patched sources: 14 runs passed, requests of 5,180 chunks checked by the probe
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 sign-off
   * - 2026-12-23 22:11
     - hzf_top_eco
     - ECO stage rebuilt after the tidy at b63a993: patch file, DEF and netlist identical, frozen exceptions unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.2 sign-off
   * - 2026-12-23 23:00
     - hzf_part_1250
     - sign-off slack
     - +12.9 (sign-off)
     - 0
     - +10.6
     - 0
     - 0
     - 3,045.1
     - Layout of the 1.25 GHz grade
   * - 2026-12-23 23:05
     - hzf_top_1250
     - routed
     - +9.7 (flow)
     - 0
     - -33.5 (flow)
     - 0
     - 0
     - -
     - Layout of the 1.25 GHz grade
   * - 2026-12-23 23:25
     - hzf_part_1250
     - sign-off slack
     - +17.9 (sign-off)
     - 0
     - +11.4
     - 0
     - 0
     - 3,008.5
     - Layout of the 1.25 GHz grade
   * - 2026-12-23 23:26
     - hzf_top_1250
     - sign-off slack
     - -10.1 (sign-off)
     - -0.02
     - +3.7
     - 0
     - 0
     - -
     - Layout of the 1.25 GHz grade
   * - 2026-12-23 23:30
     - hzf_part, hzf_top_eco
     - RC comparison of release 1.2
     - -
     - -
     - -
     - -
     - -
     - -
     - RC correlation on release 1.2
   * - 2026-12-23 23:33
     - hzf_part_1250
     - sign-off slack, budgets at the middle of the margin
     - +13.7 (sign-off)
     - 0
     - +1.7
     - 0
     - 0
     - 3,026.4
     - Layout of the 1.25 GHz grade
   * - 2026-12-23 23:50
     - hzf_top_1250
     - sign-off slack
     - +2.9 (sign-off)
     - 0
     - +14.3
     - 0
     - 0
     - -
     - Layout of the 1.25 GHz grade
   * - 2026-12-24 00:05
     - hzf_top_1250
     - global route, gather and counters in the east strip
     - -
     - -
     - -
     - 1,098 nets over the edge
     - -
     - -
     - Layout of the 1.25 GHz grade
   * - 2026-12-24 00:25
     - hzf_top_1250
     - whole sign-off (clocks fail: port skew)
     - +7.1 (sign-off)
     - 0
     - +13.0
     - 0
     - 0
     - 1,442.2
     - Layout of the 1.25 GHz grade
   * - 2026-12-24 01:22
     - hzf_top_1250
     - sign-off slack and clocks
     - +9.7 (sign-off)
     - 0
     - -0.7
     - 0
     - 0
     - -
     - Layout of the 1.25 GHz grade
   * - 2026-12-24 01:30
     - hzf_top_1250
     - sign-off slack and clocks, named hold buffer
     - +9.7 (sign-off)
     - 0
     - +2.6
     - 0
     - 0
     - -
     - Layout of the 1.25 GHz grade
   * - 2026-12-24 01:39
     - all four
     - whole make signoff at 9ff1ac7; four SIGNOFF PASS, cut by a machine restart during the project's scripts
     - +9.7 (hzf_top_1250, sign-off)
     - 0
     - +2.6
     - 0
     - 0
     - 1,448.6 (hzf_top_1250)
     - Release 2.0 sign-off
   * - 2026-12-24 03:26
     - all five layouts
     - make -j 2 signoff at 6741d45 stopped at once: no rule for build/hzf_top/scan_chains.txt
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.0 sign-off
   * - 2026-12-24 03:27
     - hzf_part_1250
     - whole make -j 2 signoff at f4d00c5, SIGNOFF PASS
     - +17.9 (sign-off)
     - 0
     - +11.4
     - 0
     - 0
     - 3,008.5
     - Release 2.0 sign-off
   * - 2026-12-24 03:27
     - hzf_top_1250
     - whole make -j 2 signoff at f4d00c5, SIGNOFF PASS
     - +9.7 (sign-off)
     - 0
     - +2.6
     - 0
     - 0
     - 1,448.6
     - Release 2.0 sign-off
   * - 2026-12-24 04:34
     - all four
     - signoff run --release at f4d00c5, SIGNOFF PASS at all four, nothing open
     - +9.7 (hzf_top_1250)
     - 0
     - +2.6
     - 0
     - 0
     - -
     - Release 2.0 sign-off
   * - 2026-12-24 05:33
     - all four
     - CI (.ci/run, clean clone of 8378ad5, empty HOME), passed in 740 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.0 sign-off
   * - 2026-12-24 05:52
     - hzf_part, hzf_top, hzf_top_eco
     - release 1.2 rebuilt from 10c3a5d to GDS: DEF, netlist and GDS identical to the run's
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.0 sign-off
   * - 2026-12-24 06:00
     - hzf_top_1250
     - flat timing session with the AXI to core paths added (scratch copy of the script)
     - +44.8 (counter clear, flat)
     - 0
     - -
     - -
     - -
     - -
     - Release 2.0 sign-off
   * - 2026-12-24 06:45
     - hzf_top_1250
     - RTL proofs of the grade's restructure (make formal-grade), with and without the counters' restructure: pass,
       and each planted fault fails
     - -
     - -
     - -
     - -
     - -
     - -
     - Proofs of the grade's restructure
   * - 2026-12-24 06:40 to 08:20
     - hzf_top_1250
     - routed, 19 attempts (sign-off slack, clocks, electrical and parasitics on each)
     - sign-off -131.8 to +24.1 (attempt 19: +22.1)
     - -
     - sign-off +2.5 to +13.6 (attempt 19: +6.7)
     - 0
     - 0
     - 1,443 to 1,475
     - Layout of release 2.1 of the grade
   * - 2026-12-24 06:45
     - hzf_top_1250
     - flat timing and a session set up as sign-off's on release 2.0's layout
     - counter clear +44.8 flat, +55.2 sign-off
     - -
     - -
     - -
     - -
     - -
     - Counter clear in flat timing and sign-off
   * - 2026-12-24 06:50
     - hzf_top_1250
     - port reference check on release 2.0's routed top, old and new reference
     - -
     - -
     - flow less sign-off up to 31.0 (old), 11.5 (new)
     - -
     - -
     - -
     - Port reference of the grade's top
   * - 2026-12-24 07:05
     - hzf_part_1250
     - routed, attempt 1 of the hold repair that pads no met end
     - +16.6 (sign-off)
     - 0
     - +9.0 (sign-off), 1,099 hold cells
     - 0
     - 0
     - 2,976
     - Hold cells of the grade's partition
   * - 2026-12-24 07:20
     - hzf_top_1250
     - cell counts of the restructured cones on release 2.0's and 2.1's layouts (scratch session, counts dropped from
       the record)
     - -
     - -
     - -
     - -
     - -
     - -
     - Restructure of the grade top's cones
   * - 2026-12-24 08:33
     - all four
     - make -j 2 signoff at 6130a5b, stopped after 10 minutes (grade sources made twice)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.1 sign-off
   * - 2026-12-24 08:50
     - all four
     - make -j 2 signoff SIGNOFF_RECORD=--record at 61d124f, clean, 4,242 s: SIGNOFF PASS at all four
     - +22.1 (top), +16.6 (partition)
     - 0
     - +6.7 (top), +9.0 (partition)
     - 0
     - 0
     - 1,450.7 (top), 2,976.2 (partition)
     - Release 2.1 sign-off
   * - 2026-12-24 10:23
     - all four
     - signoff run --release at 61d124f: SIGNOFF PASS at all four, nothing open
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.1 sign-off
   * - 2026-12-24 15:34
     - hzf_top_1250
     - make own-1250-counter_clear at 17b72da on release 2.1's build: PASS, all 4,667 ends of
       sign-off's table within 0.0005 ps
     - counter clear +84.3 (as sign-off)
     - -
     - -
     - -
     - -
     - -
     - Counter clear in flat timing and sign-off
   * - 2026-12-24 15:34
     - hzf_top_1250
     - make own-1250-counter_clear_fault at 17b72da: sign-off's SPEF with its capacitance unit
       misread, FAIL as required (332.0 ps from sign-off's table)
     - -
     - -
     - -
     - -
     - -
     - -
     - Counter clear in flat timing and sign-off
   * - 2026-12-24 15:34
     - hzf_top_1250
     - make counter-wrap-faults at 086d482 on release 2.1's build: both counter faults fail the
       counter wrap test, COUNTER WRAP FAULTS PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.1 sign-off
   * - 2026-12-24 15:35
     - hzf_top_1250
     - the same session in the layout tool with the single-input hook at 17b72da: FAIL, ends up to
       64.4 ps from sign-off's table
     - counter clear +84.5
     - -
     - -
     - -
     - -
     - -
     - Counter clear in flat timing and sign-off
   * - 2026-12-24 14:15
     - all four
     - .ci/run on a clean clone of 84ffb70 with an empty HOME: passed, 780 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.1 sign-off
   * - 2026-12-24 15:35 to 15:55
     - hzf_top_1250_eco
     - the change timed on the global route, attempts 1 to 3
     - -98.0 (attempt 1, into s_axi_rdata[10])
     - -
     - -
     - -
     - -
     - 1,450.7 (no cell changed)
     - Metal-only change of the grade's top
   * - 2026-12-24 15:55 to 16:20
     - hzf_top_1250_eco
     - routed and finished, attempts 4 to 7; sign-off --only logic,timing,layout,decks: equiv and rtl failed on bit 11, slew 343 ps
     - -23.1 (attempt 5, flow), +16.1 (attempt 7, flow)
     - -
     - +6.8
     - -
     - 0
     - 1,450.7
     - Metal-only change of the grade's top
   * - 2026-12-24 16:20 to 16:40
     - hzf_top_1250_eco
     - attempts 8 and 9, sign-off --only: equiv, rtl, frozen pass; slew 365 ps with wide wires, within the limit with twice the spacing
     - +17.9 (flow)
     - -
     - +6.8
     - -
     - 0
     - 1,450.7
     - Metal-only change of the grade's top
   * - 2026-12-24 15:38
     - hzf_top_1250
     - make metal-plan on the working build began the grade top's layout again from synthesis, because a comment-only change of the port reference SDC after release 2.1's run had changed its hash; stopped at the clock tree and the build restored from the run "Release 2.1 sign-off"
     - -
     - -
     - -
     - -
     - -
     - -
     - Metal-only change of the grade's top
   * - 2026-12-24 15:40 to 16:40
     - hzf_top_1250_eco
     - the bench and proofs on their own copies: make bench-status (72 runs), each bench fault, sign-off --only lock,design,bench (21 of 21) and --only mutants (27 of 30, 19 of 20), make formal-status and --only faults on the two proof faults (2 of 2)
     - -
     - -
     - -
     - -
     - -
     - -
     - Metal-only change of the grade's top
   * - 2026-12-24 16:30 to 16:45
     - hzf_top_1250_eco
     - on the working build: make bench-status (passed, 14 min), make own-1250-eco and own-layouts (passed but the three checks that read the level's sign-off reports, which did not yet exist), make handoff-hzf_top_1250_eco (passed)
     - -
     - -
     - -
     - -
     - -
     - -
     - Metal-only change of the grade's top
   * - 2026-12-24 16:52
     - hzf_top_1250_eco
     - whole sign-off run on the working build: every check passed but faults, stopped while the bench faults built in Verilator
     - +20.6
     - 0
     - +6.7
     - -
     - 0
     - 1,450.7
     - Metal-only change of the grade's top
   * - 2026-12-24 17:14
     - hzf_top_1250_eco
     - sign-off --only faults with the bench faults in the four-state simulator: 6 of 6 in 92 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Metal-only change of the grade's top
   * - 2026-12-24 17:20
     - all five
     - make -j 2 signoff SIGNOFF_RECORD=--record at 75a98f4, clean, 6,616 s: SIGNOFF PASS at all five
     - +20.6 (changed top), +22.1 (2.1 top), +16.6 (partition)
     - 0
     - +6.7 (tops), +9.0 (partition)
     - 0
     - 0
     - 1,450.7 (tops), 2,976.2 (partition)
     - Release 2.2 sign-off
   * - 2026-12-24 17:42
     - all five
     - .ci/run on a clean clone of 745a302 with an empty HOME, beside the run of record: passed, 1,015 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.2 sign-off
   * - 2026-12-24 19:11
     - all five
     - signoff run --release on the run's build: SIGNOFF PASS at hzf_part_1250, hzf_top_1250, hzf_top_1250_eco; hzf_part
       and hzf_top_eco passed on their second runs at 1390d78 (a fault's needs), nothing open
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 2.2 sign-off
   * - 2026-12-24 22:04
     - hzf_part_compact
     - routed; core from the synthesized cells at 66%, 110.484 x 71.280 um
     - +19.4
     - 0
     - +10.9
     - 24
     - 0
     - 3,035 (67.1%)
     - Compact floorplan
   * - 2026-12-24 22:10
     - hzf_part_compact
     - routed; frozen outline 113.616 x 73.980 um, row at the middle (B0); sign-off timing -3.4 ps on core_rst_n
     - +18.5
     - 0
     - +10.1
     - 7
     - 0
     - 3,063 (66.3%)
     - Compact floorplan
   * - 2026-12-24 22:10
     - hzf_part_compact
     - routed; row 2.16 um toward the spine (B+)
     - +18.7
     - 0
     - +10.1
     - 582
     - 0
     - 3,092 (66.7%)
     - Compact floorplan
   * - 2026-12-24 22:12
     - hzf_part_compact
     - routed; row 2.16 um toward the link side (B-)
     - +22.6
     - 0
     - +10.3
     - 436
     - 0
     - 2,966 (65.1%)
     - Compact floorplan
   * - 2026-12-24 22:13
     - hzf_top_compact
     - detailed route failed: 1,109 markers at the queue macros' pins (M5 phase)
     - -
     - -
     - -
     - 1
     - 1,109
     - -
     - Compact floorplan
   * - 2026-12-24 22:15
     - hzf_part_compact
     - routed; middle gap widened to 5.896 um (C)
     - +26.8
     - 0
     - +10.2
     - 22
     - 0
     - 2,956 (65.0%)
     - Compact floorplan
   * - 2026-12-24 22:15
     - hzf_top_compact
     - routed on B0, queue macros on the released phase; sign-off timing +22.9 setup, +3.9 hold
     - +35.5
     - 0
     - -3.3 (outputs; sign-off +52)
     - 1
     - 0
     - -
     - Compact floorplan
   * - 2026-12-24 22:30
     - hzf_part_compact
     - routed; port reference from sign-off's register set (D); sign-off timing +14.0 / +11.7
     - +17.9
     - 0
     - +10.8
     - 4
     - 0
     - 3,174 (67.7%)
     - Compact floorplan
   * - 2026-12-24 22:41
     - both compact levels
     - routed; partition aim 22 ps (E); sign-off timing +14.4 (partition), +28.9 / +6.8 (top)
     - +25.6
     - 0
     - +10.8
     - 4
     - 0
     - 3,174 (67.7%)
     - Compact floorplan
   * - 2026-12-24 22:53
     - both compact levels
     - routed; partition aim 30 ps (F); sign-off timing +27.4 / +11.8 (partition), +32.6 / +6.6 (top); whole sign-off of the partition SIGNOFF PASS (29), of the top failed placement (a queue control buffer in the east spare group)
     - +30.1
     - 0
     - +10.7
     - 4
     - 0
     - 3,174 (67.7%)
     - Compact floorplan
   * - 2026-12-24 23:08
     - hzf_part_compact
     - whole sign-off with --record on the working build (attempt F): SIGNOFF PASS, 29 passed
     - +27.4
     - 0
     - +11.6
     - 4
     - 0
     - 3,174 (67.7%)
     - Compact floorplan
   * - 2026-12-24 23:42
     - hzf_top_compact
     - whole sign-off with --record on the working build after the east spare group moved: SIGNOFF PASS, 31 passed
     - +38.6
     - 0
     - +6.9
     - 0
     - 0
     - 1,440.1
     - Compact floorplan
   * - 2026-12-24 23:44
     - all levels, CI
     - `.ci/run` on a clean clone of 867293c with an empty HOME, beside a whole sign-off run: passed, 18 min 53 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 3.0 sign-off
   * - 2026-12-25 00:04
     - all seven
     - make -j 2 signoff SIGNOFF_RECORD=--release at a3178c9, clean, 8,569 s: SIGNOFF PASS at all seven at the release bars, nothing open
     - +27.4 / +38.6 (compact)
     - 0
     - +11.6 / +6.9 (compact)
     - 4 (compact partition)
     - 0
     - 3,173.6 / 1,440.1 (compact)
     - Release 3.0 sign-off
   * - 2026-12-24 23:20
     - hzf_top_compact
     - power grid stage alone on the compact top's floorplan with a bump plan of 6 x 5, in a scratch worktree: stopped as intended ("bumps: 6 x 4 bumps on a 279.612 x 174.96 um die, the plan has 6 x 5")
     - -
     - -
     - -
     - -
     - -
     - -
     - Compact floorplan
   * - 2026-12-24 23:24
     - hzf_top_compact
     - routed in a scratch worktree with the east spare group 5 um south (G); sign-off --only timing,placement: placement passes, +38.6 setup, +6.9 hold
     - +36.0
     - 0
     - +2.2 (flow)
     - 0
     - 0
     - 1,440.1
     - Compact floorplan
   * - 2026-12-24 23:38
     - both compact levels
     - routed in a scratch worktree, partition's constraints read before the wires (H): 1,965 hold buffers, 66.3%; the top stopped in the leakage recovery (flow reads an output's hold at -1.4 ps)
     - +30.3
     - 0
     - +10.5
     - 5
     - 0
     - 3,059 (66.3%)
     - Compact floorplan
   * - 2026-12-25 00:02
     - hzf_part_compact
     - signoff run --release --record tried on the working build: refused at once (SIGNOFF ERROR, releases compare figures with the record), so make signoff ran with --release on the recorded figures
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 3.0 sign-off
   * - 2026-12-25 03:10
     - hzf_part_compact
     - diagnosis of release 3.0's reports: the router found 0 clock nets where the constraints were read on the wires (208 when read first), six write clock gates below the macro row, hold ends by class, flat against alone (worst 3.0 ps), extraction by net size, the top's inputs and power by group
     - -54.9 (release 3.0's tree database, constraints after the route)
     - -
     - -63.4
     - -
     - -
     - -
     - Causes of the compact partition's hold cells and power
   * - 2026-12-25 03:10 to 04:20
     - hzf_part_compact
     - attempt B0 rebuilt with its settings: 2,049 hold cells (1,864 at the tree, +178 at the global route, +7 routed), the router finding its clock nets
     - -
     - -
     - -
     - -
     - -
     - -
     - Causes of the compact partition's hold cells and power
   * - 2026-12-25 03:20 to 04:20
     - hzf_part_compact
     - attempt A1: constraints before the global route, write clock gates beside their pins; routed, sign-off slack/electrical/clocks/power +32.7 / +9.6 ps, 915 hold cells, 65.1%, 39.897 mW; flow up to 14.6 ps above sign-off
     - -8.4 (first global route)
     - -
     - -0.7 (first global route)
     - -
     - 0
     - 2,963 (65.1%)
     - Compact partition of release 3.1
   * - 2026-12-25 03:20 to 04:20
     - hzf_part_compact
     - scratch layout from A1's placement at a density of 0.80: 193,375 um of wire at the first global route against 200,930 um, 12 gcell edges over against 14; 149,546 um of routed signal wire against 156,889 um
     - -
     - -
     - -
     - 12 edges
     - -
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 03:20 to 04:20
     - hzf_part_compact
     - attempt A2: A1 at density 0.80 with extraction by net size, hold 9 ps, setup 25 ps; +28.5 / +9.7 ps, 753 hold cells, 39.779 mW, flow within 9.8 ps of sign-off, but 64.8% routed, under the 65% floor
     - -37.1 (first global route)
     - -
     - -2.9 (first global route)
     - -
     - 0
     - 2,943 (64.8%)
     - Compact partition of release 3.1
   * - 2026-12-25 03:20 to 04:20
     - hzf_part_compact
     - attempt A3b: A2's settings at density 0.70 with hold at 10 ps: +24.9 / +9.6 ps, 914 hold cells, 39.896 mW
     - -
     - -
     - -
     - -
     - 0
     - 2,963 (65.1%)
     - Compact partition of release 3.1
   * - 2026-12-25 03:20 to 04:20
     - hzf_part_compact
     - attempt A3a: A2's settings at density 0.70 with hold at 9 ps: +28.1 / +9.3 ps, 856 hold cells (743, +102, +11), 39.885 mW, flow up to 13.3 ps above sign-off; kept
     - -6.7 (first global route)
     - -
     - -1.4 (first global route)
     - -
     - 0
     - 2,958 (65.0%)
     - Compact partition of release 3.1
   * - 2026-12-25 03:20 to 04:20
     - hzf_top_compact
     - top on A1's partition with constraints before the global route (307 clock nets): +29.3 / +6.6 ps, 558 hold cells, 13.053 mW; inputs up to 18.7 ps beyond the margin
     - -
     - -
     - -
     - -
     - 0
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 03:20 to 04:20
     - hzf_top_compact
     - A2t on A3a's partition, input margin 2 ps, setup 21 ps: +18.8 / +6.0 ps, 561 hold cells, 13.042 mW, five groups 15.5 to 17.9 ps
     - -
     - -
     - -
     - -
     - 0
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 03:20 to 04:20
     - hzf_top_compact
     - A3t: A2t with HB1xp67 alone for the repair: +18.7 / +6.0 ps, 1,223 hold cells, 13.155 mW, scan_en 16.1 ps, flow up to 15.4 ps above sign-off
     - -
     - -
     - -
     - -
     - 0
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 04:31
     - both compact levels and the grade
     - working build rebuilt from an empty folder after the machine's restart: A3a's layout again (856 hold cells); A4t's top (A3t at the grade's 26 ps)
     - -
     - -
     - -
     - -
     - 0
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 04:40
     - released levels
     - hzf_part, hzf_top, hzf_top_eco, hzf_part_1250, hzf_top_1250 and hzf_top_1250_eco at a3178c9 in a worktree of their own against the working build with the changed shared scripts: DEF, netlist and GDS byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 04:45
     - hzf_top_compact
     - A4t, sign-off slack/electrical/clocks/power: +24.5 / +6.5 ps, 13.154 mW; route_out_credit 17.6 and scan_en 15.9 ps beyond the margin; flow up to 12.5 ps above sign-off
     - -
     - -
     - +6.5
     - -
     - 0
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 04:52
     - hzf_top_compact
     - T1: A4t with the hold trim of the inputs: 39 delay cells removed, route_out_credit 21.1 to 9.6 ps in the flow, 1,184 hold cells; not run through sign-off
     - -
     - -
     - -
     - -
     - 0
     - -
     - Compact partition of release 3.1
   * - 2026-12-25 04:55
     - hzf_top_compact
     - T2: the kit's four delay cells for the repair and the hold trim (4 removed, 171 steps down on 80 inputs): +24.6 / +6.5 ps, 552 hold cells, 13.042 mW, every input group at most 13.9 ps beyond the margin, flow up to 12.6 ps above sign-off; kept
     - -
     - -
     - +6.5
     - -
     - 0
     - 1,428.4
     - Compact partition of release 3.1
   * - 2026-12-25 05:02
     - hzf_part_compact
     - whole sign-off with --record on the working build: SIGNOFF PASS, 29 checks
     - +28.1
     - 0
     - +9.3
     - -
     - 0
     - 2,957.8
     - Release 3.1 sign-off
   * - 2026-12-25 05:27
     - hzf_top_compact
     - whole sign-off with --record on the working build: SIGNOFF PASS, 31 checks, 172.58 mW with its partitions
     - +24.6
     - 0
     - +6.5
     - -
     - 0
     - 1,428.4
     - Release 3.1 sign-off
   * - 2026-12-25 05:37
     - all seven
     - make -j 2 signoff SIGNOFF_RECORD=--release at 296a989, clean, 6,651 s: SIGNOFF PASS at all seven, then stopped at the compact top's leakage recovery check, which counted the hold trim's 175 changed cells (exit 2)
     - +28.1 / +24.6 (compact)
     - 0
     - +9.3 / +6.5 (compact)
     - -
     - 0
     - 2,957.8 / 1,428.4 (compact)
     - Release 3.1 sign-off
   * - 2026-12-25 07:35
     - all seven
     - make -j 2 signoff SIGNOFF_RECORD=--release at ad43a12, clean, 6,850 s: SIGNOFF PASS at all seven at the release bars, nothing open, every project script passing
     - +28.1 / +24.6 (compact)
     - 0
     - +9.3 / +6.5 (compact)
     - -
     - 0
     - 2,957.8 / 1,428.4 (compact)
     - Release 3.1 sign-off
   * - 2026-12-25 09:23
     - -
     - CI on a clean clone of ad43a12 with an empty HOME, beside the run of record, passed in 975 s (942 s on 9cd96f9)
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 3.1 sign-off
   * - 2026-12-25 09:42
     - all eight layouts
     - make -j 2 of every level's layout at abd2c11 (setting renamed, one procedure moved), clean, 220 s: DEF, netlist, GDS, SPEF and views byte for byte those of the run of record
     - -
     - -
     - -
     - -
     - 0
     - -
     - Release 3.1 sign-off
   * - 2026-12-25 09:46
     - -
     - CI on a clean clone of b8df22d with an empty HOME passed in 804 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 3.1 sign-off
   * - 2026-12-25 15:38
     - all eight levels
     - layouts with the reset mask and the false path: hzf_top_eco done, then stopped, because release 1.2's pins came out moved (grade-pins-check: 506 lines differ)
     - -
     - -
     - -
     - -
     - -
     - -
     - AXI reset of the register slave
   * - 2026-12-25 15:45
     - hzf_top_compact
     - layout with release 1.2's pins read from the pin script: stopped at the hold trim, 3.9315 ps after against 3.9321 ps before
     - +33.7
     - -
     - +3.9
     - -
     - 0
     - -
     - AXI reset of the register slave
   * - 2026-12-25 15:45
     - hzf_top_1250_eco
     - release 2.2's top laid out anew from its sources in release 2.1's die: routed and finished, not kept
     - -127.7
     - -
     - +6.9
     - 235 after the repair
     - 0
     - -
     - AXI reset of the register slave
   * - 2026-12-25 15:52
     - hzf_top_1250_eco
     - ECO on release 2.1's routed top: the cone comparison stopped on a clock gate as a new register's sibling
     - -
     - -
     - -
     - -
     - -
     - -
     - AXI reset of the register slave
   * - 2026-12-25 15:53
     - hzf_top_1250_eco
     - ECO on release 2.1's routed top, 48 cells: routed, 0 router markers; the final stage first read the earlier attempt's recovery database, which the grade's settings name, and with the ECO's own setting sign-off's equivalence (--only) failed on u_axi.s_axi_rdata[11]
     - +8.6 (ECO), +19.7 (final core_clk)
     - -
     - +5.3
     - -
     - 0
     - -
     - AXI reset of the register slave
   * - 2026-12-25 16:00
     - hzf_top_1250_eco
     - ECO with s_axi_rdata[11] named as changed, 57 cells: 108 added, 20 removed, 179 nets routed again; equivalence and frozen (--only) passed
     - +8.2 (ECO), +19.2 (final core_clk)
     - -
     - +5.8
     - -
     - 0
     - -
     - AXI reset of the register slave
   * - 2026-12-25 15:56
     - hzf_top_eco
     - whole sign-off --record on the working build: SIGNOFF FAIL (levels, no run of hzf_part's own), and power 12.7 mW without the partitions; figures not kept
     - +12.6 (sign-off)
     - -
     - +13.3
     - -
     - 0
     - 1,414.5
     - AXI reset of the register slave
   * - 2026-12-25 16:24
     - all seven levels
     - run of record, make -j 2 signoff SIGNOFF_RECORD=--record on a clean clone of e0d0188: SIGNOFF PASS at four levels, then stopped at 18:56 at hzf_top_1250_eco's goals (237 nets routed again against the ECO's own 230); the rest of the recipe ran on the same build with signoff/pending of 0617e16
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 3.2 sign-off
   * - 2026-12-25 17:13
     - -
     - CI on a clean clone of c462965 with an empty HOME, on 7 cores beside the run of record: passed in 2,077 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 3.2 sign-off
   * - 2026-12-25 19:55
     - -
     - CI on a clean clone of d67c246 with an empty HOME, on all cores: passed in 1,058 s
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 3.2 sign-off

Records
-------

* Partition, first placement on the real RTL
* Partition, placement density
* Port buffers in the partition
* Top mesh, M8 and M9 strap pitch
* Equivalence of the placed top
* Partition grid, M5 strap pitch
* Partition core size against the floorplan check
* The project's own checks on bad inputs
* Both levels placed within target
* Mutants against the bench
* Partition, register-file clock pins
* Partition routed
* Partition sign-off
* Top clock trees
* Top routing markers, in a scratch copy
* Top clock port buffers and global route capacity
* Top hold on extracted wires
* First full pass at both levels
* Sign-off report excerpts of the first full pass
* Review cases on the design before and after the change
* Partition macro pin phase
* Top link port registers and shift edges
* First whole runs after the changes
* Second full pass at both levels
* First hand-off of both levels
* Closure at the 54% outline
* Release 1.0 sign-off
* Top clock distribution and hold repair
* Release 1.1 sign-off
* Release 1.2 ECO of the top
* Release 1.2 sign-off
* Flat timing figure with the ports
* RC correlation on release 1.2
* Layout of the 1.25 GHz grade
* Release 2.0 sign-off
* Proofs of the grade's restructure
* Restructure of the grade top's cones
* Layout of release 2.1 of the grade
* Counter clear in flat timing and sign-off
* Port reference of the grade's top
* Hold cells of the grade's partition
* Release 2.1 sign-off
* Metal-only change of the grade's top
* Release 2.2 sign-off
* Compact floorplan
* Release 3.0 sign-off
* Causes of the compact partition's hold cells and power
* Compact partition of release 3.1
* Release 3.1 sign-off
* AXI reset of the register slave
* Release 3.2 sign-off
