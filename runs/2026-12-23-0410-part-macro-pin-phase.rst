Partition macro pin phase
=========================

Runs of 2026-12-23 03:48 to 04:20 UTC, partition from synthesis to GDS on the RTL with clear numbers and the
look-ahead ready.

The new RTL gave 16,617 synthesized cells, and the core came out 0.33 um wider, 123.66 um against 123.33 um. The macro
pairs are spread over the core width and snapped to the 0.108 um site grid, so three of the four pairs moved by one to
three sites. Detailed routing then left 444 markers, and 311 in a run with other link constraints, nearly all Metal
Spacing, Short and EOL markers on M4 between the macros' pin wires and their M4 supply pins::

    violation type: Short
        srcs: net:_04309_ net:VDD
        bbox = (50.3760, 31.8720) - (50.4120, 31.8960) on Layer M4

The register file's rdata_out[56] pin lies at the height of a VDD stripe, 24 nm from its end, so it can be entered only
by a via from M5 just outside the macro edge. In the first full pass every macro stood at the site phase that puts its
edge half an M5 track off the M5 grid (x at 0.216 um past a multiple of 0.432 um), and the router used that via. The
macro script now snaps every pair to that phase.

With the phase fixed, 6 markers were left at that one pin of macros 3 and 7. Further passes of the router, taking up
only the two nets and routing them with another seed, left 3 or 6. Routing the two nets first, with the nets of the
macro pins within 1 um taken up as well, cleared one macro per pass. The route stage now takes up those nets for up to
three passes, and the partition routed with 0 markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
   * - pairs at the width's own site phases
     - 444
   * - pairs at one phase
     - 6
   * - the marker nets taken up and routed with another seed
     - 3, then 6
   * - the marker nets routed first, neighbours at the macro pins taken up, up to three passes
     - 0
