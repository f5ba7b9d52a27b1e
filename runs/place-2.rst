place-2: placement as CI runs it, scan chains stitched
======================================================

``make ci`` in a fresh clone of commit 0a83457, with an empty home folder, ran
in 16 minutes 35 seconds: model tests, unit benches, sign-off's lock, design,
bench and mutants checks, the flow through placement, the floorplan rules and
the early sign-off run. Every step passed. Placement now includes the sixteen
scan chains stitched by location (683 or 684 registers each).

.. code-block:: text

   worst slack max -0.04
   worst slack min -0.70
   tns max -0.08
   PASS utilization: 49.6% of 2231032 um2 free, 58015 cells of 1106120 um2, target 52 +/- 3%
   PASS halos: 10 um around 8 SRAMs
   PASS pad counts: west 21 with 3 supply, south 18 with 5 supply, east 23 with 3 supply, north 22 with 3 supply
   PASS SRAM orientation: rows from the bottom 0 MX, 2 R0, 3 MX, 1 R0
   PASS  sdc          24 of 24 items passed, 46 s
   PASS  constrained  19 of 19 items passed, 46 s
   PASS  exceptions   3 of 3 items passed, 45 s

Setup at the slow corner with ideal clocks is 0.04 ns short, well within the
0.43 ns allowed at this stage. Hold still misses by 0.70 ns at the SRAM input
pins, which the tree stage repairs. Synthesis counted 40,723 cells without
buffers and ties. The picture in the README is this database.
