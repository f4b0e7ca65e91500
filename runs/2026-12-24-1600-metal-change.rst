Metal-only change of the grade's top
====================================

Release 2.2 adds STATUS[10] idle and STATUS[11] idle_present to the grade's top in metal alone, on release 2.1's
routed top and its spare cells (specification, section Release 2.2: STATUS idle). The change is a list of spare pins
and the nets they move to (``flow/hzf_top_1250_eco.settings.tcl``). ``make layout-hzf_top_1250_eco`` times every net
of the list on the global route against release 2.1's (``flow/eco_metal_plan.tcl``), routes the change in a scratch
session read from release 2.1's DEF in which every other net is held as special wiring (``flow/eco_metal_route.tcl``),
splices the change's wiring into release 2.1's DEF (``flow/eco_metal_splice.py``) and reads the result back for the
final views, with no filler step and no placement (``flow/eco_metal_finish.tcl``). All attempts below ran on a working
copy of release 2.1's build (run "Release 2.1 sign-off") at eight threads; sign-off runs used ``--only`` with their
own output folders, except the last, which was whole.

The first planning run rebuilt the grade's top from synthesis on the working build and was stopped at the clock tree:
a comment in the port reference SDC had changed after release 2.1's run, and the stages hash their inputs' content.
The working build was restored from release 2.1's and its hashes renewed for that file alone; the run of record
built every level from an empty folder.

Cause and fix
-------------

The spare groups stand far from every signal they must tap: the east strip's cells are 92 um south of the output
queue's control, the west group's 35 um south and 25 um west of the read mux, the spine's at its west end. Every tap
therefore adds 60 to 110 um of wire to its net, and the attempts turned on where that wire costs least. On the global
route the queue term's second register in the spine read -98.0 ps into s_axi_rdata[10], so the term crosses to the
west group in one cycle through the BUFx4 spares of the east strip and the spine and is registered there, beside the
intake's term. Bit 11 spliced onto the counters' input of its AO32 read -42.8 ps, so both bits enter on the CHECKER
terms of their OA222 gates, whose die_map inputs carry the AXI domain's slack. A tap at a weak driver costs the most:
die_map[2] at its flop took the ready port to -23.1 ps and the pipeline's AND4 output cost 133 ps, so die_map[2] is
read behind its inverter, die_map[3] at its flop (its inverter binds the ready port) and the AND4 by its four inputs.
queue_nonempty has one net only, and its tap is the change's worst path: the occupancy count from the east strip.

The router needed three rules. With its top layer at Metal7 it put new branches on Metal5 to Metal7, and with its top
layer at Metal4 it routes anew every net that has wires above Metal4. So the change routes on Metal2 to Metal4, no net
that gains a pin may reach above Metal4, and a net above it that only loses a pin is held, with the via onto the lost
pin cut from its wiring (net4948, which fed bit 11's OA222 from die_map[3]). The east span of the crossing, 208 um from
a BUFx4, exceeded the slew limit at SS (343 ps against 320); wide wires made it worse (365 ps), so both spans keep
twice the usual spacing instead. Sign-off's equivalence found bit 11's first gate fed with die_map[3]'s complement
once its tap moved to the flop; two NOR2 spares replaced it.

scan_en's repair left one delay cell, hold6318 (HB3xp67), read at 34.4 ps at FF in capture by the flow's session.
Bypassing it would leave about -11.5 ps of hold against sign-off's +22.9 ps, so the chain stays and scan_en keeps its
surplus (signoff/pending).

.. list-table:: attempts; GR is the global route's timing in the planning session, flow the extracted layout's
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - queue term registered in the east strip and the spine, four west gates into the read mux
     - GR: the spine flop into s_axi_rdata[10] -98.0 ps; queue_nonempty's tap -9.7 to -54.7 ps
   * - 2
     - second queue register in the west group, two-gate read path, bit 11 on the AO32's A2 input
     - GR: bit 10 +68.6 ps, bit 11 -42.8 ps (118.0 before), the AND4 output's tap 123.9 to 18.7 ps
   * - 3
     - queue_nonempty tapped at its flop, bit 11 on the CHECKER term
     - GR: the flop's tap -145.2 ps; bit 11 +322.0 ps
   * - 4
     - router top layer at Metal7, then at Metal4
     - Metal7: 57 new shapes on Metal5 and up on one span; Metal4: nets above it routed anew (net4547, net4948)
   * - 5
     - nets that gain a pin kept below Metal5, net4948 held and cut at its pin
     - flow: die_map[2]'s flop tap -23.1 ps at chunk_in_ready (+36.7 before); the AND4 output +19.3 ps (+152.2)
   * - 6
     - die_map[2] behind its inverter, the AND4 by its inputs, die_map[3] behind its inverter
     - flow: die_map[3]'s inverter +8.3 ps at chunk_in_ready (+88.6 before)
   * - 7
     - die_map[3] at its flop
     - flow: worst +16.1 ps (occupancy through queue_nonempty); sign-off: rdata[11] differs in equiv and rtl,
       slew 343 ps on the east span
   * - 8
     - bit 11 through two NOR2, wide wires on both spans
     - sign-off: equiv and rtl pass, slew 365 ps
   * - 9
     - twice the spacing on both spans
     - sign-off: electrical and frozen pass; whole run: every check passed but faults, stopped while the bench faults
       built in Verilator; faults moved to the four-state simulator (6 of 6 in 92 s)

The change as built
-------------------

The figures below come from the run "Release 2.2 sign-off" (commit 75a98f4), whose layout of the changed top is byte
for byte the last working attempt's. The change moves 53 pins: 20 of the 93 spare gates and flops are used (east
strip 3, spine 1, west group 16; specification, section Release 2.2: STATUS idle), and 73 stay spares beside the 18
ties, whose lost loads leave their other loads tied.

Sign-off's frozen check on hzf_top_1250_eco against release 2.1's routed top passed all 18 items: ports, pins, pin
order, outline, placement, base layers with fill, clock tree, Metal5 to Metal9 and V4 to V9, cells added, removed,
moved and resized 0, 0, 0 and 0, and 45 nets routed again against the bound of 46 set from the change list. Sign-off's
wire lengths are unchanged on Metal5 to Metal7 (19,186.1, 23,310.4 and 11,981.2 um); Metal2 gains 168.6 um, Metal3
730.1 um and Metal4 518.0 um, with 369 more vias.

``make metal-change-nets`` on the run's build lists the 45 nets: 16 are new, 11 keep every shape of release 2.1 and
gain a branch, and 18 lose shapes where the router cut or rejoined them. The 18 are nine spare ties, whose branches
to the moved pins went; net162, net5213 and net4948, which left the read mux's CHECKER pins (net4948 only its via onto
the pin); queue_nonempty's net3265 (4 of 14 shapes kept, 10 cut on Metal2 and Metal3); and five tapped nets that each
lost one shape at a pin's access. No net changed on Metal5 or above.

Sign-off's slack at the endpoints of the change's worst paths (``scripts/metal_change_timing``, part of
``make own-1250-eco``), func SS for setup and func FF for hold, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Global route
     - Sign-off, 2.1
     - Sign-off, 2.2
   * - queue term into the east flop (NAND2 on queue_nonempty and read_pending)
     - +138.6
     -
     - +142.3
   * - crossing, east flop through both buffers into the west flop
     - +199.5
     -
     - +198.5
   * - intake term into the west flop, then its second stage
     - +333.3, +612.1
     -
     - +334.7, +616.6
   * - idle into s_axi_rdata[10] (CHECKER term of bit 10)
     - +70.0
     - +189.8 (the counters' read)
     - +101.7
   * - bit 11 into s_axi_rdata[11]
     - +286.7
     - +125.6
     - +125.5
   * - queue_nonempty's tap: the occupancy count from the east strip
     - -9.7 to -54.7
     - +28.9
     - +20.6
   * - the AND4's inputs' taps: the apply path into applied_config[10]
     - +123.9 to +38.5 (worst input)
     - +119.0
     - +61.2
   * - die_map[2] behind its inverter: applied_config[2]
     - +472.3 to +421.3
     - +155.4
     - +97.4
   * - die_map[3] at its flop: chunk_in_ready
     - +105.8 to +48.6
     - +117.5
     - +117.1
   * - hold, worst over the change's endpoints
     -
     -
     - +23.6 (a spare flop's scan hop)

The change's worst path is queue_nonempty's tap, at +20.6 ps, which is also the changed top's worst setup at func SS
(release 2.1's was +22.1 ps, on u_part1/scan_in[3]). Its hold is unchanged at +6.7 ps (a scan hop in the counters, FF).
The global route reads the tapped paths 30 to 60 ps below sign-off, as it read release 2.1's.

scan_en: sign-off reads +22.9 ps of hold in capture at FF on the changed top, as on release 2.1's, and the port
reference check gives its one delay cell, hold6318 (HB3xp67), 34.5 ps at FF. Its bypass would leave about -11.6 ps,
so it was not made. The surplus of 17.9 ps beyond the 5 ps margin stays open (signoff/pending).

Unchecked: sign-off reports no single cell's delay, so the HB3's figure is the flow's; the change's nets keep their
pin access as the router chose it, and no session ran the router's own DRC on the spliced DEF beyond sign-off's DRC
(3 of 3 items) and LVS (7 of 7).
