RC correlation on release 1.2
=============================

The 1.25 GHz grade must close on the figure that sign-off reads, and the flow read the released top's worst setup path
about 18 ps more pessimistic than sign-off (link3_valid into u_link_port3.part_data[32], +26.9 ps in the ECO'd top's
finish stage against +44.6 ps in sign-off, func SS). The flow's extraction was therefore compared net by net with
sign-off's on the layouts of release 1.2 (hzf_part and the ECO'd top hzf_top_eco), rebuilt in a clean clone of commit
10c3a5d with an empty build folder under /var/cache. Sign-off's parasitics and slack came from ``signoff run --only
parasitics,slack -j 4`` on each configuration, one after the other, with its own output folder. Its figures match the
release record (setup +65.9 ps for the partition and +44.6 ps for the top, func SS).

Cause
-----

Both extractions read the platform's rcx_patterns.rules, and sign-off sets the via resistances to the values of the
platform's RC script, which the flow sources too, but they are different engines. ``scripts/rc_compare`` puts every
routed signal net of the DEF side by side::

    rc compare hzf_part: 19458 nets compared, 0 missing from the flow's SPEF, 0 from sign-off's
    capacitance, flow over sign-off: all nets 1.0862, median 1.1443, 10% to 90% 1.0609 to 1.3269, ...
    resistance, flow over sign-off: all nets 0.9808, median 0.9803, 10% to 90% 0.9735 to 0.9879, ...
    rc compare hzf_top_eco: 11054 nets compared, 0 missing from the flow's SPEF, 0 from sign-off's
    capacitance, flow over sign-off: all nets 1.0873, median 1.1360, 10% to 90% 1.0346 to 1.3784, ...
    resistance, flow over sign-off: all nets 0.9868, median 0.9830, 10% to 90% 0.9742 to 0.9930, ...

The layout tool keeps far less of the capacitance as coupling (0.59 and 0.74 of sign-off's) and grounds the rest, so
only the total of a net can be compared. A least-squares fit of each net's capacitance and resistance on its routed
length per layer and its vias per cut layer gives the split by layer. The excess capacitance is largest on M2 and
falls with height, and M6 and M7 read slightly less than sign-off. Wire resistance per length agrees within 0.2% on
every layer, while each via reads 3 to 7% below sign-off, which makes a net's resistance 1.3 to 1.9% low. Nets that
run mostly on one layer show the same trend without a fit.

.. list-table:: Sign-off over flow, per-layer fit
   :header-rows: 1

   * - Layer
     - Capacitance, hzf_part
     - Capacitance, hzf_top_eco
     - Taken (length weighted)
     - Wire resistance
   * - M2
     - 0.874
     - 0.852
     - 0.862
     - 1.000 to 1.002
   * - M3
     - 0.931
     - 0.917
     - 0.927
     - 1.000 to 1.001
   * - M4
     - 0.940
     - 0.971
     - 0.955
     - 0.999
   * - M5
     - 0.934
     - 0.952
     - 0.940
     - 1.000
   * - M6
     - 1.052
     - 1.043
     - 1.049
     - 0.999
   * - M7
     - (not used)
     - 1.053
     - 1.053
     - 0.999

Clock nets read 17.7% (partition) and 7.1% (top) more capacitance in the flow. Over all nets of both levels, sign-off
over flow is 0.919 for capacitance and 1.018 for resistance (signal nets alone 0.920 and 1.017, clock nets 0.891 and
1.022).

Fix
---

``flow/rc_1250.tcl`` sources ``flow/rc.tcl`` and then sets the grade's values, with the platform value and the factor
beside each number. The estimates take each layer's capacitance times the factor of the table, and the signal and clock
wire values take the ratios of whole nets. The routed extraction gets ``rc_extraction_adjust {-res_factor 1.018
-cc_factor 0.919 -gndc_factor 0.919}``. The layout tool has no adjust_rc, so a stage must apply the factors to its SPEF
file between write_spef and read_spef, which the proc ``adjust_spef`` of the same file does (2 s for either level).
Coupling gets the ground factor, because only the total of a net correlates. The adjusted files read::

    capacitance, flow over sign-off: all nets 0.9982, median 1.0516, 10% to 90% 0.9750 to 1.2194, ...   (hzf_part)
    capacitance, flow over sign-off: all nets 0.9992, median 1.0440, 10% to 90% 0.9508 to 1.2668, ...   (hzf_top_eco)

A scaled copy of the rules file with the per-layer factors was tried as well. It narrowed the spread of single nets
a little (median 1.035, 10% to 90% 0.984 to 1.172 on the partition) but moved the worst paths by the same amount as the
factors on the SPEF (+61.8 ps and +31.4 ps on the worst paths), so the simpler form was kept.

Effect on setup
---------------

Setup at func SS was read in the layout tool from the routed databases with the func constraints, the SS libraries
and, at the top, the partition's routed SS view, once with the stock SPEF, once with the adjusted one and once with
sign-off's own SPEF. The worst path is the same in every reading. The 20 worst endpoints are sign-off's, and the
figures give the flow minus sign-off.

.. list-table::
   :header-rows: 1

   * - 
     - hzf_part
     - hzf_top_eco
   * - capacitance, flow over sign-off, before and after
     - 1.086, 0.998
     - 1.087, 0.999
   * - resistance, flow over sign-off, before and after
     - 0.981, 0.999
     - 0.987, 1.005
   * - worst path
     - u_link_fifo.read_pointer[2] into u_update.message[7]
     - link3_valid into u_link_port3.part_data[32]
   * - flow before
     - +56.7 ps
     - +27.4 ps
   * - flow after
     - +62.4 ps
     - +31.7 ps
   * - flow on sign-off's SPEF
     - +65.5 ps
     - +32.5 ps
   * - sign-off
     - +65.9 ps
     - +44.6 ps
   * - 20 worst endpoints, before
     - -6.9 ps mean (-9.2 to -2.2)
     - -14.3 ps mean (-17.5 to -1.2)
   * - 20 worst endpoints, after
     - -1.3 ps mean (-3.5 to +2.9)
     - -10.3 ps mean (-13.2 to +11.2)

The partition is within 10 ps of sign-off on all 20 endpoints. The top is not. With sign-off's own SPEF the flow
still reads the top's worst path 12.1 ps below sign-off, so the rest is not in the wires and no RC factor should take
it. It lies in the link clock network:

.. list-table:: link3_clk on the worst path of the top, same SPEF
   :header-rows: 1

   * - 
     - flow
     - sign-off
   * - clock mux _06178_ (OA222x2), launch
     - 60.1 ps
     - 55.0 ps
   * - clock mux _06178_ (OA222x2), capture
     - 27.8 ps
     - 34.4 ps
   * - reference register of the port budget
     - part_data[41], 229.1 ps
     - part_data[4], 224.2 ps

The mux sees the same load and input slew in both reports, so the two timers take different arcs of the cell under
test_mode at 0. The budget of an input port counts from the register nearest the mean clock arrival, and each timer
finds a different one. On this path the flow is pessimistic in both, so the grade can close on it at the cost of about
12 ps on the top's link port paths. The reference register can also fall the other way. chunk_in_valid into
u_intake.occupancy[6] counts from u_intake.descriptor_chunk[4] at 424.8 ps in the flow and from scan_lockup_37_102 at
431.3 ps in sign-off, so the flow reads it 7.0 ps above sign-off on sign-off's SPEF and 11.2 ps above after the
adjustment.

Before routing, global routes of the finished layouts read 10.7% (partition) and 19.8% (top) more capacitance than
sign-off's extraction with the platform's values, and 4.7% and 13.3% more with the grade's. The rest follows from
route length and the platform's resistance values (resistance reads 7% and 16% over, unchanged), and it stays as margin
before routing.

Checks of the script
--------------------

rc_compare fails (exit 1) on a SPEF that it can't read, an unknown unit, a median ratio beyond 1.5, fewer than 500
common nets and more than 1% of the routed nets missing from either side. On copies of the partition's files::

    FAIL rc compare: /var/cache/rc-corr/bad/unitxf.spef:12: unknown unit line '*C_UNIT 1 XF'
    FAIL rc compare: the median capacitance ratio 11.443 lies beyond 1.5, look for a unit fault
    FAIL rc compare: /var/cache/rc-corr/bad/garbage.spef:40000: bad capacitance line
    FAIL rc compare: 591 routed signal nets (3.04%, limit 1.0%) are missing from sign-off's SPEF, such as ...

The second is the unit of the fault partition_spef_unit (``*C_UNIT 10 PF``). ``tests/cases/rc_compare/run`` repeats the
first on a layout of four nets and passes only if the matching pair passes and the changed unit line fails.

After, on the grade's layouts
-----------------------------

The grade's stages source ``flow/rc_1250.tcl`` and apply ``adjust_spef`` to every SPEF that they read back (commit
4771e6b). On the grade's routed layouts of the run "Release 2.0 sign-off" the finish stage read the worst setup at
func SS at +18.1 ps (partition) and +11.2 ps (top), against sign-off's +17.9 and +9.7 ps. Sign-off's 20 worst func SS
endpoints, taken from its slack table, were compared with the finish stage's endpoint report, which lists only the
worst endpoints of each path group, so 14 (partition) and 9 (top) of them could be compared:

.. list-table::
   :header-rows: 1

   * - 
     - hzf_part_1250
     - hzf_top_1250
   * - worst path, flow / sign-off
     - +18.1 / +17.9 ps
     - +11.2 / +9.7 ps
   * - sign-off's worst endpoint in the flow
     - u_update.message[38] (SI): +24.3 / +17.9 ps
     - u_output.write_pointer[6]: +21.5 / +9.7 ps
   * - 20 worst endpoints, flow minus sign-off
     - +0.1 ps mean (-7.9 to +6.4), 14 compared
     - +1.2 ps mean (-9.2 to +11.8), 9 compared

The partition is within 10 ps on every endpoint compared. On the top the clock network still divides the two timers by
up to 11.8 ps, on the east strip's queue control, which sign-off gives 63.2 ps of clock reconvergence credit. That item
stays open (signoff/pending, aim:hzf_top_1250:flow_setup_figure).

Not done
--------

Hold and the FF and TT corners were not compared net by net, and only the func mode was timed. Hold at the top's ports
does not correlate (the finish stage read -16.6 ps on a port path that sign-off times at +2.6 ps or more), because the
two timers count port budgets from different reference registers. An extraction by OpenROAD inside the stages, as the
hand-off SPEF is made, would read as the row "flow on sign-off's SPEF" does, but it was not tried in a stage.
