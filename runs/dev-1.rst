dev-1: revision 2.0's RTL and flow to global routing
===================================================

The trial of revision 2.0 from an empty build folder (``build/dev``) to
global routing, with the RTL of b8a9674 and the working tree's flow files as
they stood while it ran, which 2e7400b then committed. Its figures to global routing came out
the same as those of the release run ``rel20-1`` at 2e7400b. It was run to
judge the spares, the placement area and the new repairs before the release
run, and it was stopped at global routing.

Synthesis gave 41,446 cells without buffers and ties, 299 more than release
1.1's RTL on the same settings, and 18 tie cells, the 16 of ``CHIP_ID`` among
them.

Spares and area
---------------

At a reach of 350 um the grid took 19 groups in the two channels and the
central band and 4 in the strips beside the SRAMs:

.. code-block:: text

   Spares: 23 grid points, 19 in 3 bands, 4 in 4 of 12 strips beside SRAMs
   Spares: cell area 1111313 um2 before, 1115402 um2 with the spares (4090 um2)
   Placed area 1116237 um2 before and 1113223 um2 after the area recovery
   utilization: PASS 52.4%
   spare_cells: PASS 23 groups, 368 cells of 4,090 um2, largest register distance 325 um (buf) of 350 um
   chip_id_ties: PASS 16 tie cells, dont_touch, 7 read-logic inputs high and 9 low for 0x51D2, the farthest 6.2 um from its input

Without the recovery the placed area would have been 52.57% of the free core,
which rounds to 53%. The recovery downsized cells on paths with setup slack
to spare and took 3,014 um2 back, leaving 1,113,223 um2 (52.43%), about
1,550 um2 below the bound.

Timing and crossing nets
------------------------

From the flow's constraints, at the flow's corners (slow and fast together):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - nets across an SRAM row over a limit
   * - placement
     - +0.04
     - -0.69 (before hold repair)
     - not judged (straight estimates)
   * - clock tree
     - +0.16
     - +0.04
     - 1 of 666
   * - global routing, before the detour buffers
     -
     -
     - 201 of 666
   * - global routing, after repair
     - +0.06
     - -0.22
     - 1 of 660

The global-route hook fits the layers' resistance and capacitance to
sign-off's extraction of release 1.0 and then finds the 201 crossing nets
over a slew or capacitance limit that 1.x left to its ECO. It buffered 202 of
them at their drivers (15 ``sg13g2_buf_2``, 177 ``sg13g2_buf_4``,
9 ``sg13g2_buf_8``), by the load that each drives. The core clock's skew read
0.615 ns after the tree and 0.865 ns at global routing on placement and
global-route estimates (route-7: 1.210 ns at global routing, 0.506 ns on the
extraction).

Not run
-------

Detailed routing, the ECO, the finish stage and sign-off were not run on this
database. The release run ``rel20-1`` repeats every stage from an empty folder.
