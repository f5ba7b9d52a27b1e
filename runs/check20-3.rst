check20-3: revision 2.0 with the ECO's second round
===================================================

``make finish`` at f63e4ce in a copy of ``check20-1``'s build folder, whose
stages up to detailed routing have the same inputs at this commit (the
stamps' checksums agree), so only the ECO and the finish stage ran again.
Then ``signoff run signoff/laager.toml --record`` (not a release, so the
kit's full DRC deck ran) and, beside it, ``make own-checks gate-checks
check-floorplan``. ``check20-2`` was the first try of the same in that
folder at 10ecb1b, which stopped in the ECO's second round with EST-0104.

The first round repeated ``check20-1``'s ECO exactly (94 cells new, resized
or moved). Sign-off's extraction of its result failed slack on the two scan
inputs, so the second round ran on that extraction:

.. code-block:: text

   ECO before func fast: setup 2.444 ns (0.00 ns in all), hold -0.023 ns (-0.04 ns in all)
   ECO: core clock sinks at slow 2.428 to 2.912 ns, skew 0.484 ns, 24 outside 2.428 to 2.848 ns
   ECO: clock trim round 1 undone
   [INFO RSZ-0032] Inserted 14 hold buffers.
   ECO after repair_timing func fast: setup 2.444 ns (0.00 ns in all), hold 0.052 ns (0.00 ns in all)
   ECO: 14 cells new, resized or moved; 34 nets to route again
   Final slack: func   slow        0.395      0.000      0.124      0.000
   Final slack: func   fast        2.444      0.000      0.052      0.000
   Final slack: shift  slow       13.437      0.000      0.124      0.000
   Final slack: shift  fast       16.734      0.000      0.052      0.000
   Final data transition at slow: worst 1.247 ns at place28958/A, bound 1.263 ns

The second round's trim widened the skew and was undone, so the clock tree
is the first round's. Its 14 hold buffers routed with the round's estimate
(+0.052 ns at fast) equal to the final extraction's.

Sign-off
--------

.. code-block:: text

   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row laager:record:*: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL laager (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed, the kit's full DRC deck included (3 of 3,
4,359 s, GDS MD5 6ec7a883e6d45e74e41fabdef7dcd260). Record failed only for
its own pending row, since a recorded run writes the figures and compares
none. The row left ``signoff/pending`` with the commit of this run's
``runs/signoff.csv``. Setup is +0.395 ns at slow, hold +0.052 ns at fast,
and ``rst_n`` removal +0.105 ns at worst (shift at fast). The project's own
checks, the scan flush, the four-state reset check and the floorplan rules
all passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel20-2``
     - ``check20-1``
     - ``check20-3``
   * - setup at slow, hold at fast (sign-off)
     - +0.460, -0.0006 (removal) ns
     - +0.395, -0.023 ns
     - +0.395, +0.052 ns
   * - ``rst_n`` removal, worst mode and corner
     - -0.150 ns
     - +0.105 ns
     - +0.105 ns
   * - worst clock-pin slew at typical
     - 170.3 ps
     - 108.8 ps
     - 108.8 ps
   * - widest leaf
     - 308 um
     - 199.7 um
     - 199.7 um
   * - core skew and insertion at slow (own check)
     - 0.465, 2.465 ns
     - 0.441, 2.505 ns
     - 0.439, 2.503 ns
   * - worst data edge at slow (bound 1.263 ns)
     - 1.436 ns
     - 1.247 ns
     - 1.247 ns
   * - spare registers: farthest leaf, clock power
     - clock tied low
     - 118 um, 0.272 mW
     - 118 um, 0.272 mW
   * - power
     - 170.2 mW
     - 169.4 mW
     - 169.4 mW
