check201-1: first layout of release 2.0.1
=========================================

``make finish`` in a clean clone of 8337be3 (the RTL mends of 1ca76c9 and the
interface text), from an empty build folder at 8 threads, then ``make
signoff SIGNOFF_ARGS=--record`` at 8ecb581. It showed two flow faults that
the mends brought out, and both are fixed in the flow that the release run
uses.

From synthesis to routing
-------------------------

Synthesis, placement, the tree and global routing took 39 minutes, and
detailed routing 1,334 s, with 0 violations after its third guide
iteration. Scan replacement found 10,993 scan flip-flops (10,971 in 2.0, 22
more for the window-sent count, its synchronizer and the second window
count). Global routing left no overflow. ``rst_n`` recovery and removal in
sign-off's modes held at both stages, at global routing:

.. code-block:: text

   mode   corner  setup ns   hold ns  recovery   removal
   func   slow      0.029     0.159     2.243     1.716
   func   fast      2.130     0.046     3.858     0.597
   shift  slow     13.119     0.159    22.217     1.126
   shift  fast     16.582     0.046    26.322     0.438

The routed database (``5_3_fillcell.odb``) and placement are byte-equal to
``rel201-1``'s.

A data edge the ECO left over the bound
---------------------------------------

The ECO's first round, with the flow of 1ca76c9, ended with a data edge of
1.487 ns at slow on ``_67027_/A``, over the flow's bound of 1.263 ns:

.. code-block:: text

   ECO before data transition at slow: worst 1.487 ns at _67027_/A, bound 1.263 ns
   ECO after repair_design data transition at slow: worst 1.487 ns at _67027_/A, bound 1.263 ns

The net ``_29289_`` runs from an ``sg13g2_a22oi_1`` at y = 1,848 um to a
NAND at y = 1,591 um, round an SRAM row. Its edge was under the detour
search's 2.25 ns, and ``repair_design``, which judges a net on a straight
Steiner tree, resized its neighbours and left it. It was the only net apart
from the pads' over the bound after the repair. We stopped the run there.
Since 8ecb581 a net still over the bound after ``repair_design`` gets an
``sg13g2_buf_8`` at its driver, as the detour nets do. The ECO and finish
then ran again from the same routed database: ``eco_detour_9`` went on
``_29289_``, and the worst edge became 1.218 ns at ``_48491_/C``.

A hold miss after the second round
----------------------------------

Sign-off's extraction of the first round missed hold at fast by 0.050 ns on
16 endpoints, so the second round ran. Its own repair ended at +0.034 ns on
its estimates, and sign-off found one miss:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
   fail hold/func/fast_1p32V_m40C: -0.000764 ns (at least 0),
        u_core.g_two_lanes.u_dec_lane0.side_binary_b[7][3]$_DFF_P_/Q to ...side_binary_b[8][3]$_DFF_P_/D;
        1 of 24440 endpoints miss

Its capture clock runs through ``clock_tree_1_8`` and ``clock_leaf_2039``,
which the first round's trim had sized up, and arrives 0.41 ns after the
launch clock. The flow had no third round. Since c01db56 the rounds repeat
while sign-off's extraction of the last one misses, up to three.

Sign-off
--------

Every other check that ran passed: lock, design, size, structure,
placement, antenna, crossings (14 of 14), equiv, parasitics, electrical,
corners, macros, bench (17 of 17, 40 s of runs), grid, exceptions,
constrained, clocks, sdc, routing, coverage (99.8% of lines, 99.7% of
branches by the design's bench), lvs (24 of 24), power, ir, mutants (all
caught, 90.0% of each draw by the design's bench), gatesim (24 of 24, so the
runs with ``scan_en`` high in function pass on both netlists) and rtl. We
stopped the run during the kit's extra DRC rules, since the layout was
already replaced, so its DRC, goals and record were not judged, and the own
checks, gate-level checks and floorplan rules did not run on this layout.
