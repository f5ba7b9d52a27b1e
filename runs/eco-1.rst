eco-1: incremental ECO on route-2's routed database
===================================================

The ECO stage now works on the routed database instead of routing the chip
again. Sign-off extracts ``5_3_fillcell.odb`` as if it were the final
database, and ``flow/eco.tcl`` reads its SPEF files with ``read_spef -corner``
(slow and fast), repairs slew and capacitance, then setup and hold, on those
parasitics, and legalizes with every unchanged cell locked, so that only new
and resized cells move. It then destroys the wires of the nets whose pins
changed or whose cells moved, routes them after ``global_route
-end_incremental`` with an incremental ``detailed_route``, repeats antenna
repair and routing while antennas remain, and places the fill cells again.

This run took copies of route-2's routed database and sign-off's extraction
into ``build/h6-eco``, at 4 threads (``OPENROAD_ARGS="-no_init -threads 4"``
on the ORFS ``run`` target, where ``make`` uses 8). The flow constraints were
those of route-2, before the ``ring_in`` and result-path changes of f9e88d6.

Cause and fix
-------------

On route-1 the stage destroyed every signal wire and routed the chip again,
which left setup 0.27 ns worse. An incremental route of read-back wires had
stopped on DRT-1010 at SRAM pins, and with the SRAM and pad nets cleared as
well it began with 486,510 violations. On route-2 only the changed nets were
cleared. The router met no DRT-1010 or DRT-1231 stop, began with 2,653
violations and ended with none.

The first attempt left two nets open, the only nets with the clock trunk's
double-width rule:

.. code-block:: text

   fail opens: 2 of 65659 signal nets open: net30546 (clkbuf_0_core_clk_core/A on Metal1 at
        1374.050 1347.365 um does not reach wire30547/X), core_clk_core (pad_core_clk/p2c on
        Metal3 at 377.975 319.855 um does not reach wire30547/A)
   fail rules/Min_Area/Metal3: 7 in .../routing/violations.txt: net30546 at 1063.680 1350.300 um, ...

Neither net had changed, but the router had rerouted parts of both while it
cleared its neighbours, and the router's own check counted nothing. The
stage now destroys the wires of every net with a non-default rule as well,
so the router lays the two trunk nets again whole. With that, sign-off's
routing and parasitics checks pass.

Run
---

The repair inserted 33 buffers and resized 12 cells for slew and
capacitance, resized 91 cells and swapped the pins of 20 for setup, and
inserted 198 hold buffers. Antenna repair then added 25 diodes.

.. code-block:: text

   ECO before slow: setup -2.489 ns (-24.73 ns in all), hold -0.276 ns (-8.88 ns in all)
   ECO before fast: setup 2.451 ns (0.00 ns in all), hold -0.253 ns (-12.05 ns in all)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 198 hold buffers.
   ECO: 314 cells new, resized or moved; 648 nets to route again
   [INFO DRT-0199]   Number of violations = 2653.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 9 net violations.
   [INFO GRT-0015] Inserted 25 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO: 648 nets routed again in 1255 s, 0 routing violations

The stage took 21 min 48 s at 4 threads and peaked at 5.2 GB. Pin access
took 3.5 minutes in each of the two router calls, the first route 5.7
minutes over five iterations and the antenna round 4.9 minutes. Sign-off's
extraction and slack ahead of it took 111 s at ``-j 4``.

Results
-------

Both columns are sign-off's, ``signoff run signoff/laager.toml -D
work=FOLDER --only ...`` on a folder whose ``6_final.odb`` links to the
database: route-2's routed database before, the ECO's after. Slack is the
worst in ns, with the failing endpoints in brackets.

.. list-table::
   :header-rows: 1

   * - item
     - route-2
     - after the ECO
   * - setup, function, slow
     - -2.314 (37)
     - -0.721 (3)
   * - setup, function, fast
     - +2.451
     - +2.451
   * - output setup, function, slow
     - -0.026 (1)
     - +0.382
   * - hold, function, slow
     - -0.276 (55)
     - +0.061
   * - hold, function, typical
     - -0.262 (59)
     - +0.069
   * - hold, function, fast
     - -0.253 (81)
     - +0.049
   * - recovery, function, slow
     - -1.666 (6)
     - -1.666 (6)
   * - hold, shift, slow
     - -1.116 (70)
     - -1.087 (8)
   * - hold, shift, fast
     - -0.544 (89)
     - -0.533 (8)
   * - slew pins over, slow
     - 21, worst 4.337 ns
     - 8, worst 4.278 ns
   * - capacitance pins over, slow
     - 21, worst 756.9 fF
     - 9, worst 322.4 fF
   * - clock-pin slew, typical
     - 444.6 ps (189 pins)
     - 445.1 ps (188 pins)
   * - cells, cell area
     - 66,127, 1,327,544 um2
     - 66,383, 1,331,552 um2
   * - wire length, vias
     - 4,094,859 um, 441,079
     - 4,109,598 um, 442,779
   * - routing, antenna, parasitics, placement
     - pass
     - pass

The remaining setup miss is the result buffer's read path
(``u_res_fifo.u_read_pointer.index[4]`` to ``read_data[33]``) behind the
``nand3_1`` net that detours round an SRAM. Its driver ``_61872_`` still
shows 4.26 ns of slew, although ``repair_design`` reported no violation
left. Resized cells and new nets lose their extracted wires inside the
session (EST-0027), so the repair judges them without wire load and can
believe a detour mended. A second round on a fresh extraction would see it.
The shift hold from ``ring_in`` and the recovery from ``rst_n`` are outside
the flow constraints of this run, so the ECO could not repair them.

Not checked
-----------

The finish stage, the GDS and the DRC, LVS, gate-level simulation and
equivalence checks did not run on the ECO's database. The check that
stops the stage on router violations (FLW-192) and the ``DETAILED_ROUTE_ARGS``
setting came after this run, and the stage's last line now gives the time
only. The routing commands are unchanged. Both of the stage's own checks
were seen to fail on bad input: an empty SPEF folder stops it with FLW-191,
and a route cut short with ``DETAILED_ROUTE_ARGS="-droute_end_iter 1"``
stops it with FLW-192 after two iterations (502 violations). A DRT-1231 stop was not met, and the stage has no
automatic retry for it.
