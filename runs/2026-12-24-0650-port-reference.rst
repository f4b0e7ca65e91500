Port reference of the grade's top
=================================

The grade's top kept more hold slack on its inputs at FF than the repair needs. Over the 404 input ports that
sign-off times for hold, release 2.0's reports give each port's slack at its binding mode and corner (FF in every
case) a median of +47.5 ps and a largest value of +87.6 ps. The flow repairs input hold against its own reading of
the port budgets, and that reading counted from a different register than sign-off's, so it was compared with
sign-off's figures port by port on release 2.0's routed top (the build of the run "Release 2.0 sign-off", in a copy
under /var/cache). No layout was run.

Cause
-----

Every port budget counts from the register nearest the mean clock arrival, which the arrival procedure of the sign-off
tool chooses. The procedure has two branches. The layout tool lacks OpenSTA's inner commands and takes the first one,
which counts rising-edge flip-flops only, leaves out macro instances, and ranks the registers over both corners of
the flow's session at once. Sign-off takes the second one, in one session for each mode and corner, and counts the
active edge of every register (falling-edge and latch sinks too), leaving out block masters and dividers. That is
1,586 registers for core_clk and 1,898 for scan_clk, of which the first branch counts under 1,000 for scan_clk, since
the group b registers take its falling edge. For core_clk at FF the flow took u_counters.dropped_count[36], which is
clocked late through its skew buffer, where sign-off took u_output.gather_chunk[38].

Two further effects were found on the way. The flow's repair stages read the SDC before their wires, so a choice
made at that point sees pin loads only. Choosing per corner with sign-off's register set, but on such unwired timing,
still read route_out_credit 17.2 ps below sign-off in shift at FF. The flow SDC also leaves test_mode and scan_clk
free, and the clock muxes' conditional arcs then bring the clock to the reference register earlier than the mode's
case analysis allows. For link0_data[37] the mux _05894_ gave 14.1 ps in the flow against 23.5 ps at sign-off, and
23.8 ps in the flow once the functional mode's case analysis was set.

Fix
---

The grade's flow SDC wraps set_input_delay and set_output_delay while it reads the shared flow SDC. Each delay that
names a reference pin gets the register that sign-off's session for its side would choose, with the register set
described above and the mode's case analysis (functional for the functional clocks, shift for scan_clk): the FF
register for -min and the SS register for -max. Each delay is then moved by the reference's arrival under the mode's
case analysis less its arrival in the flow session (early arrival for input hold and output setup, late arrival for
the other two). A session that has no wires yet takes placement estimates for the choice, which the stage replaces
with its own wires. The release levels read none of this, and their constraint files are unchanged.

Check
-----

The project's check ``make own-1250-port_reference`` opens the routed top as the routed repair does (both corners,
the grade's flow SDC, then the final SPEF) and reports the worst hold at FF and setup at SS from every input port in
each path group. It reads sign-off's per-endpoint slacks of the same ports from each mode's timing tables and fails
when a group's worst hold differs by more than 5 ps, when a port is timed on one side only, and on a missing or
unparsed report or a session that ends early. With ``--wires-first`` the SPEF is read ahead of the constraints.

It was seen to fail on the release's own flow SDC (the old reference, 22 groups over the limit), on a copy of the
reports without the shift SS table (``no sign-off report``), on one whose first hold slack was replaced by text
(``unparsed slack 'n/a'``), on one without the hold line of link2_data[7] (``sign-off times no link2_data[7]``),
without SESSION_COMMAND, and with a session command that exits 1 (``session ended early``).

Results
-------

Difference of each group's worst hold at FF, flow less sign-off, in ps. The capture mode reads as shift, and scan_en
is timed in capture alone (old -23.5, new +0.6, new with wires first +0.6).

.. list-table::
   :header-rows: 1

   * - Group
     - func, old
     - func, new
     - func, new, wires first
     - shift, old
     - shift, new
     - shift, new, wires first
   * - chunk_in
     - -2.3
     - -5.5
     - -1.6
     - -25.1
     - -1.0
     - -1.0
   * - route_out_credit
     - +4.1
     - +0.9
     - +4.8
     - -19.1
     - -2.2
     - -2.2
   * - link0
     - -11.6
     - -2.0
     - -2.0
     - -31.0
     - -6.8
     - -6.8
   * - link1
     - -6.6
     - -6.3
     - -6.3
     - -28.4
     - -11.5
     - -11.5
   * - link2
     - -11.6
     - -1.6
     - -1.7
     - -23.6
     - +0.6
     - +0.6
   * - link3
     - -6.8
     - -6.6
     - -6.8
     - -27.3
     - -10.4
     - -10.4
   * - s_axi
     - -11.8
     - -2.3
     - -2.5
     - -28.6
     - -4.5
     - -4.4
   * - scan_in
     - -2.8
     - -6.0
     - -2.2
     - -19.0
     - -2.0
     - -1.9

The new reference fails the check in both readings::

    FAIL port reference: func hold FF link1: flow 23.1 ps, sign-off 29.4 ps
    FAIL port reference: func hold FF link3: flow 26.7 ps, sign-off 33.6 ps
    FAIL port reference: shift hold FF link0: flow 45.4 ps, sign-off 52.2 ps
    FAIL port reference: shift hold FF link1: flow 23.3 ps, sign-off 34.8 ps
    FAIL port reference: shift hold FF link3: flow 16.7 ps, sign-off 27.2 ps

Read as the repair stages read it, chunk_in and scan_in in the functional mode also miss by 5.5 and 6.0 ps, because
the core clock's register is chosen on placement estimates.

Surplus at the binding mode
---------------------------

Each group's binding mode and corner is the one where sign-off's 2.0 reports give its least hold slack. The hold
cells are the delay at FF of the repair's cells and of the kit's delay cells on the flow's worst hold path from the
port that sign-off reads worst. The need is the slack that this port would keep without them, at least 0 ps, which
is what the budget (-min 0 for every input) and the distance between the reference and the capturing register's
clock leave. The surplus is the slack beyond that need.

.. list-table::
   :header-rows: 1

   * - Group
     - Binding mode, corner
     - Sign-off hold ps
     - Hold cells ps
     - Need ps
     - Surplus ps
   * - chunk_in_*
     - func, FF
     - 24.0
     - 24.9
     - 0.0
     - 24.0
   * - route_out_credit
     - shift and capture, FF
     - 2.6
     - 50.0
     - 0.0
     - 2.6
   * - link0_valid, link0_data
     - func, FF
     - 47.6
     - 51.9
     - 0.0
     - 47.6
   * - link1_valid, link1_data
     - func, FF
     - 29.4
     - 22.1
     - 7.3
     - 22.1
   * - link2_valid, link2_data
     - shift and capture, FF
     - 30.9
     - 43.8
     - 0.0
     - 30.9
   * - link3_valid, link3_data
     - shift and capture, FF
     - 27.2
     - 42.3
     - 0.0
     - 27.2
   * - s_axi_* inputs
     - func, FF
     - 37.8
     - 41.4
     - 0.0
     - 37.8
   * - scan_in
     - shift and capture, FF
     - 21.7
     - 111.2
     - 0.0
     - 21.7
   * - scan_en
     - capture, FF
     - 60.7
     - 67.9
     - 0.0
     - 60.7

Only route_out_credit lies within 15 ps of its need. test_mode is held by case analysis in every mode and has no hold
check. link0_ready to link3_ready are outputs, and their output hold was not compared.

Not done and not checked
------------------------

- The new reference was not used by any repair, and no layout or sign-off was run with it. The check does not pass
  on it, so it is not yet shown to be safe for repair.
- The routed repair stages read the flow SDC before their wires. The choice is then made on placement estimates, and
  the functional chunk_in and scan_in groups read 4 ps further from sign-off than with the SPEF read first. Reading
  the SDC after the wires in those stages needs a change to the shared stage scripts, behind a variable that only the
  grade's settings set, and was not made.
- The link1 and link3 clock muxes (and link0's in shift) take one clock on two OA222 inputs. Under the same
  constants and the same disabled arcs, the layout tool times _05998_ B2 to Y at 13.9 ps where the open timer gives
  17.4 ps, so the flow reads those groups 6 to 12 ps below sign-off whichever register is the reference.
- Setup at SS was listed only, and sign-off's tables name only the ports whose path is the worst at its endpoint
  (one port for each link group). The flow reads most functional input groups 9 to 24 ps below sign-off there, with
  the same muxes' conditional arcs on the capturing registers' clocks, which the reference does not touch.
- The hold cells are the flow's delay figures at FF, on the flow's worst path, which may differ from sign-off's
  worst path of the same port.
- The check was run only on the grade's top. The target also takes release 1.2's top (OWN_GRADE=1125), but that run
  was not made.

On release 2.1's layout
-----------------------

The same check, run by ``make own-1250-port_reference`` in the run "Release 2.1 sign-off" with the constraints read
after the wires (``--wires-first``) and every gate input timed on its own, passed: the flow's worst hold at FF of every
input group lies within 3.6 ps of sign-off's (link0 in shift and capture, -3.6 ps), where the list above had shown up to
11.5 ps. The repairs then used it, with 6 ps less minimum input delay as their margin. At each group's binding mode
and corner the hold above the 5 ps margin is 7.5 ps (route_out_credit), 9.4 ps (link1), 10.3 ps (link2), 12.1 ps
(s_axi), 13.1 ps (link3), 13.3 ps (scan_in) and 17.9 ps (scan_en, +22.9 ps of slack); chunk_in and link0 carry no hold
cell. scan_en's 34.5 ps of delay cells came where about 17 ps were needed, which the kit's steps of delay cells allow.
