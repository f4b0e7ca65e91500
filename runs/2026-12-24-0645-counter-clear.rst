Counter clear in flat timing and sign-off
=========================================

u_axi.counter_clear is an axi_clk register that drives every counter flop (u_counters.kept_count and dropped_count) in
the east strip. axi_clk is core_clk divided by two outside the block with rising edges aligned, so the clear has one
core period (800 ps) to reach the counters. The run "Release 2.0 sign-off" read its worst path, into
u_counters.dropped_count[63], at +44.8 ps in a scratch copy of the flat timing session, and took sign-off's row for
the same endpoint, +125.1 ps from core_rst_n, as a lower bound for sign-off's reading. The 80 ps between the two were
traced on that release's build (the grade's routed levels and sign-off's own layout and parasitics of the same run),
at func SS.

Sign-off times the top in one OpenROAD session for each mode and corner, with the partitions by their SS views, its
own extraction and constraints/hzf_top_1250_func.sdc, and propagates every clock. A session set up in the same way on
sign-off's final.odb and SS parasitics reproduced its slack table at that endpoint to four decimals (+125.0973 ps from
core_rst_n, +39.1756 ps from u_output.gather_mask[1]), and ``report_checks -from`` the clear's clock pin ``-to``
dropped_count[63]/D gave the clear's own path in sign-off.

Cause
-----

The +125.1 ps row is not the clear. Sign-off's table keeps the worst path of each endpoint in each path group. The raw
core_rst_n reaches the counters through the gate that also takes the clear (_06260_), and its path is bounded by
``set_max_delay 800 -ignore_clock_latency``, which places it in the path delay group with no clock latency at either
end. The clocked paths into the endpoint are in the core_clk group, whose row is u_output.gather_mask[1] at +39.2 ps.
The table therefore bounds the clear at +39.2 ps, and sign-off's own path of the clear reads +55.2 ps. About 70 ps of
the gap came from comparing two different paths under two different constraints.

The remaining 10.4 ps lie in the two test clock muxes on the path. Both sessions read the same SDC and see no exception
between axi_clk and core_clk. Both create axi_clk on its own port with a period of 1600 ps and no source latency,
launch at 0 and capture on the core edge at 800 ps, with 25 ps of uncertainty, the 5% derates and no reconvergence
credit, since the two clocks share no path inside the block. On the same parasitics the data path agrees within
0.1 ps. Each mux is an
OA222x2 that takes its clock on two inputs (B2 and C2), _06189_ for axi_clk and _05720_ for core_clk. The layout tool,
which runs the flat session, by default times two inputs that carry one net as switching together, while sign-off's
timer takes each input on its own as the library characterized it. That moves the launch mux 3.9 ps later and the
capture mux 6.6 ps earlier in the flat session. A path within one clock gets the shared mux back as reconvergence
credit, but a path between axi_clk and core_clk does not. Parasitics account for 0.3 ps of this path (+55.5 ps in the
sign-off session on the flow's SPEF), and the last 0.4 ps, between the flat netlists and the partitions' views, was
not split further.

Neither SDC is wrong, and the flat session's axi_clk is the same clock as sign-off's. The two timers model the
doubled clock input differently, and sign-off is the project's reference.

Fix
---

The grade's flat session now sources a hook from tools/ ahead of its constraints, which has the layout tool time
each input of a gate on its own, as sign-off's timer does (the tools README's section "Flat timing"). It also reports
the worst register paths between axi_clk and core_clk in both directions, setup and hold, with the full path in its
log. flow/grade_1250.mk sets both, so release 1.2's levels keep the tool's default, and ``make own-flat_timing``
prints the same report byte for byte as before.

From ``make own-1250-flat_timing`` after the fix (func SS)::

    55.9 ps  setup axi_clk to core_clk, u_axi.counter_clear$_DFF_P_/QN -> u_counters.dropped_count[63]$_DFF_P_/D
    46.5 ps  hold core_clk to axi_clk, u_event_stretch.stretched[1]$_DFF_P_/QN -> u_axi.error_flags[1]$_DFF_P_/D

The muxes on the clear's path, flat session before and after, and the sign-off session::

    54.6039   83.8907 ^ _06189_/Y (OA222x2_ASAP7_75t_R)      flat, inputs together
    50.7172   80.0040 ^ _06189_/Y (OA222x2_ASAP7_75t_R)      flat, inputs one at a time
    50.6126   79.8012 ^ _06189_/Y (OA222x2_ASAP7_75t_R)      sign-off
    29.9266  855.2274 ^ _05720_/Y (OA222x2_ASAP7_75t_R)      flat, inputs together
    36.5255  861.8263 ^ _05720_/Y (OA222x2_ASAP7_75t_R)      flat, inputs one at a time
    36.2592  861.5930 ^ _05720_/Y (OA222x2_ASAP7_75t_R)      sign-off

.. list-table:: The counter clear into u_counters.dropped_count[63], setup at func SS (ps)
   :header-rows: 1

   * - Term
     - Flat, before
     - Flat, after
     - Sign-off session, flow's SPEF
     - Sign-off
   * - axi_clk latency at the clear (late)
     - 454.1
     - 450.0
     - 450.1
     - 456.1
   * - data path
     - 623.3
     - 623.3
     - 623.4
     - 628.9
   * - core_clk latency at the counter (early)
     - 367.5
     - 374.4
     - 374.3
     - 385.3
   * - uncertainty, reconvergence credit, setup time
     - 25.0, 0, 20.3
     - 25.0, 0, 20.3
     - 25.0, 0, 20.2
     - 25.0, 0, 20.2
   * - slack
     - +44.8
     - +55.9
     - +55.5
     - +55.2

.. list-table:: Flat figures of the grade that move (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Sign-off
   * - counter clear setup, func SS
     - +44.8
     - +55.9
     - +55.2
   * - u_event_stretch.stretched[1] into u_axi.error_flags[1], hold func SS / FF
     - +21.3 / +6.9
     - +46.5 / +20.4
     - +50.0 / +24.2
   * - worst setup between registers, func SS
     - +17.6
     - +18.7 (u_part1 link FIFO into u_update.message[0])
     - -
   * - worst hold between registers, func SS / FF
     - +21.3 / +6.9
     - +33.4 / +10.9
     - -

Not checked
-----------

Which model of the doubled clock input is nearer the silicon was not checked, since no circuit simulation of the OA222x2
with B2 and C2 switching together was run. If the joint model holds, sign-off reads paths between axi_clk and core_clk
about 11 ps optimistic in setup at SS and up to 25 ps in hold (the event flags' hold, +24.2 ps at FF in sign-off, would
be near +11 ps). This is listed as a weakness of the sign-off reading, not worked around.

Sign-off was not run again, because nothing that it reads changed. Its figures are those of the run "Release 2.0
sign-off". The sign-off session of this record was a scratch session and is not part of the project. The 3.5 and 3.8 ps
that remain between the flat session and sign-off on the event flags' hold (SS and FF) were not traced. The layout
stages keep the tool's default, and the clock mux that the pending row on the flow's setup figure names may read apart
for the same reason, which was not checked. The crossings are reported in the functional mode only, because axi_clk does
not exist in shift and capture. A flat session given a clock pair with no register path between them (axi_clk to
link0_clk) and one given a missing hook file both ended with ``FAIL flat timing: func SS session ended early``.

On release 2.1's layout
-----------------------

In the run "Release 2.1 sign-off" the flat session reads the clear at +73.5 ps (into u_counters.dropped_low_full[2],
``make own-1250-flat_timing``). The session set up as sign-off's is now ``make own-1250-counter_clear``
(``scripts/counter_clear``). It reads the grade's routed top (build/hzf_top_1250/6_final.v), the partition by its SS
view (build/hzf_part_1250/6_final_SS.lib) and sign-off's SS parasitics of the same run, sources the func constraints
with sign-off's corner variables, propagates every real clock and reads the SPEF again after the constraints, as
sign-off's timing check does. It runs in sign-off's timer at four threads. The run fails unless every end of sign-off's
slack table reads within 0.05 ps of it and the clocks have the grade's periods, and it then judges the clear's worst
setup against 0 ps.

From ``make own-1250-counter_clear`` on the build of release 2.1::

    counter clear at func SS: u_axi.counter_clear$_DFF_P_/CLK into 265 ends, build/hzf_top_1250/6_final.v with build/signoff/hzf_top_1250/parasitics/SS.spef
      end                                                  clear  end, session  end, sign-off
      u_counters.kept_count[16]$_DFF_P_/D                   84.3          45.6           45.6
      u_counters.dropped_low_full[2]$_DFFE_PP_/D            85.3          45.5           45.5
      4667 ends read up to 0.0005 ps from sign-off's table (u_part3/link_data[27])
    PASS counter clear: setup +84.3 ps at func SS (limit 0 ps), into u_counters.kept_count[16]$_DFF_P_/D, every end within 0.05 ps of sign-off's table

The session gives the same +84.3 ps as the earlier uncommitted one, which read sign-off's own database. The column
"end" is the worst path into the flop from any start, which is another register at every counter, so sign-off's table
holds no row of the clear.

The same session in the layout tool with the single-input hook reads the clear at +84.5 ps and kept_count[16] at
+45.8 ps, and the table's ends up to 64.4 ps apart (chunk_in_ready), so it fails the 0.05 ps limit. ``make own-1250-counter_clear_fault`` reads a copy of sign-off's SPEF whose
capacitance unit is changed from PF to FF (``tests/faults/spef_unit_scaled.py``)::

    FAIL counter clear: the session reads u_axi.s_axi_rdata[27]$_DFFE_PP_/D 332.0 ps from sign-off's table (limit 0.05 ps), so it is not set up as sign-off's
    COUNTER CLEAR FAULT CAUGHT

.. list-table:: The counter clear on release 2.1's layout, setup at func SS (ps)
   :header-rows: 1

   * - Session
     - Worst end
     - Slack
     - Command
   * - flat, single-input arcs
     - u_counters.dropped_low_full[2]
     - +73.5
     - ``make own-1250-flat_timing``
   * - as sign-off's, sign-off's timer
     - u_counters.kept_count[16]
     - +84.3
     - ``make own-1250-counter_clear``
   * - as sign-off's, layout tool with the hook
     - u_counters.kept_count[16]
     - +84.5 (fails the 0.05 ps limit)
     - tools README, section Flat timing

The 11 ps between the flat session and sign-off's reading on this layout were not traced. What was tried: the flat
session times each input of the test clock muxes on its own (the fix above), and the session as sign-off's was run in
both timers (+84.3 and +84.5 ps), so the timer accounts for 0.2 ps of the gap at most. The split into clock latencies,
mux inputs and parasitics that the table for release 2.0 gives was not repeated on this layout.
