Flat timing figure with the ports
=================================

Release 1.1 reported flat hold in shift at FF as +3.0 ps, inside partition 3, and release 1.2 was to restore +5 ps by a
change at the top's scan clock branches to that partition. Before any change, the worst hold paths of the 1.1 layout
were reported in full from a scratch session of the flat design (both netlists and both SPEFs, shift mode, FF).

The worst path was not inside a partition::

    Startpoint: link3_valid (input port clocked by scan_clk)
    Endpoint: u_link_port3.part_valid$_DFF_P_
    ...
                        3.0   slack (MET)

The worst path between registers was u_part3/u_verdict.hidden into u_part3/u_region_store.entry[99][7]/SI at +13.0
ps, the same figure as in release 1.0's build. The flat timing script printed its worst path between registers as
``worst slack min 13.019287`` and then the timer's own report of all paths as ``worst slack min 2.98``, and its parser
took the last line of that form. Every published flat figure was therefore the worst path with the ports, under the
name of the worst path between registers. Sign-off times link3_valid into u_link_port3.part_valid at +20.9 ps in shift
at FF with its own extraction (release 1.1's sign-off report).

.. list-table::
   :header-rows: 1

   * - Flat hold, shift FF
     - 1.0
     - 1.1
     - 1.2
   * - printed by the script before the fix
     - +10.3 ps
     - +3.0 ps
     - -
   * - between registers
     - +13.0 ps
     - +13.0 ps
     - +13.0 ps
   * - worst path with the ports, flow's extraction
     - +10.3 ps
     - +3.0 ps
     - +4.0 ps

The script now prints its figure between registers as ``registers worst slack``, judges that one, and prints the figure
with the ports beside it. No clock change was made for the margin, and the release 1.1 pending row was removed. The
fault partition_spef_unit still fails the script (release runs, both configurations).
