check20-1: revision 2.0 end to end with its clock, removal and transition fixes
===============================================================================

``make signoff`` in a clean clone of fc205d4 with an empty build folder. The
commit holds the four flow changes that ``rel20-2`` asked for: spare
registers on the ungated core clock, the ECO held to the data transition
bound, leaves and nodes split by span and by SRAM row, and ``rst_n`` removal
judged after the tree and global routing. Synthesis to the GDS took 74
minutes. Its placement equals ``rel20-2``'s (same MD5), and its tree stage and
global routing equal ``dev-5``'s.

Stage by stage
--------------

``rst_n`` recovery and removal in sign-off's modes (``4_cts_modes.rpt``,
``5_1_grt_modes.rpt``), and the ECO's own figures:

.. code-block:: text

   mode   corner  setup ns   hold ns  recovery   removal     (tree stage, placement estimates)
   func   slow      0.088     0.221     1.949     1.344
   func   fast      2.387     0.011     3.804     0.325
   shift  slow     13.041     0.101    21.361     0.918
   shift  fast     16.364    -0.073    25.656     0.248
   mode   corner  setup ns   hold ns  recovery   removal     (global routing)
   func   slow      0.057     0.112     1.634     1.301
   func   fast      2.417     0.046     3.632     0.378
   shift  slow     13.253    -0.069    20.869     0.770
   shift  fast     16.656     0.023    25.888     0.251

   ECO before data transition at slow: worst 1.414 ns at _53018_/B1, bound 1.263 ns
   ECO: core clock sinks at slow 2.287 to 2.907 ns, skew 0.620 ns, 103 outside 2.415 to 2.835 ns
   ECO: core clock sinks at slow 2.425 to 2.841 ns, skew 0.416 ns, 0 outside 2.425 to 2.845 ns
   ECO after repair_timing data transition at slow: worst 1.243 ns at place28958/A, bound 1.263 ns
   ECO: 94 cells new, resized or moved; 183 nets to route again
   Final data transition at slow: worst 1.247 ns at place28958/A, bound 1.263 ns

Sign-off
--------

Every check that ``rel20-2`` failed for a cause of the design now passes:
crossings (the merged Gray bit is listed), slack for ``rst_n`` recovery and
removal in every mode and corner (removal +0.105 ns at worst, in shift at
fast), and clocks.
Their pending rows failed only because nothing failed under them, and they
left ``signoff/pending`` after this run. One new miss came in, hold at the
fast corner on two scan inputs:

.. code-block:: text

   FAIL  slack        40 of 43 items passed
           fail hold/func/fast_1p32V_m40C: -0.022735 ns (at least 0), u_core.u_res_fifo.entry_store[88].word[27]$_DFF_P_/Q to u_core.u_res_fifo.entry_store[90].word[27]$_DFF_P_/SCD; 2 of 24400 endpoints miss, by 0.03947 ns in all
           fail hold/shift/fast_1p32V_m40C: (the same two endpoints)

The ECO had seen +0.050 ns of hold at fast on its estimates. The launch
and capture registers sit 0.28 ns apart in clock arrival at fast, and the
ECO's trim had resized both buffers on the capture path
(``clock_tree_1_29`` and ``clock_trim_1_3``), whose nets it then routed
again. Setup was +0.395 ns at slow, hold at slow +0.124 ns.

Every other check of the design passed: lock, design, size, structure,
antenna, equiv, placement, macros, parasitics, bench (17 of 17), electrical,
corners, coverage, exceptions, sdc, constrained, routing, grid, power
(169.4 mW), ir, gatesim (24 of 24), mutants, lvs (24 of 24), rtl, goals, and
drc with the kit's full deck, extra rules included, since this was not a
release run (3 of 3, 4,654 s, GDS MD5 379542963c094290ec9eef0734e084aa).
The worst clock pin at typical had 108.8 ps of slew (limit 150 ps,
``rel20-2`` 170.3 ps), at ``entry_store[65].word[29]``, over 11,011 clock
pins with the spare registers. The record check was open under its pending
row, with setup (+0.395 ns against 1.0's +0.128 ns) and the excepted
endpoints (504 against 502) outside their tolerance. The spare registers'
clock power, from sign-off's power table, is 0.272 mW (142 uW in the 23
registers and 130 uW in the 45 clock cells that serve only them), and their
leaves lie up to 118 um from them.

The project's own checks passed: clock insertion 2.505 ns and skew
0.441 ns at slow (aim 0.45 ns, ``rel20-2`` 0.465 ns), IR drop 1.287%,
supply current density 36.1% of the limit, TopMetal2 5.00 um, utilization
52.4%, signal layers, ``spare_cells`` and ``chip_id_ties``.

Fix
---

The ECO stage now has sign-off extract the first round's result and, where
slack still fails an item, repairs again on that extraction (10ecb1b). Its
first try, ``check20-2`` in a copy of this build folder, stopped in the
second round with EST-0104: that round undid its only clock trim round and
did not read the parasitics again (fixed in f63e4ce). ``check20-3`` runs
the ECO and the finish stage again from this run's routed database.
