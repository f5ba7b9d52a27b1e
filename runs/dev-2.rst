dev-2: the ECO and sign-off's timing checks on rel20-1's routed database
=========================================================================

A preview of the stages after detailed routing, which ``rel20-1`` did not
reach. Its routed database (``5_3_fillcell.odb``, commit 2e7400b) got the 200
detour nets that shared a buffer's name renamed by script, and then the ECO
stage of the working tree (the same as e270eb4's) ran on it, followed by
``signoff run --only`` of the checks that read the ECO's database without a
GDS. It was run beside ``rel20-2`` to see its misses ahead of it.

Sign-off's extraction passed once the names differed. Before the ECO, setup
stood at +0.457 ns in function at slow, 0.33 ns better than 1.x's +0.128 ns,
since the write select no longer sits behind a compare. The ECO's own figures,
in sign-off's modes:

.. code-block:: text

   ECO before func slow: setup 0.457 ns (0.00 ns in all), hold -0.009 ns (-0.01 ns in all)
   ECO before shift slow: setup 13.312 ns (0.00 ns in all), hold -0.280 ns (-1.02 ns in all)
   ECO: core clock sinks at slow 2.366 to 2.924 ns, skew 0.558 ns, 47 outside 2.366 to 2.786 ns
   ECO: core clock sinks at slow 2.366 to 2.822 ns, skew 0.456 ns, 35 outside 2.366 to 2.786 ns
   ECO: clock trim round 2 undone
   ECO after repair_timing func slow: setup 0.457 ns (0.00 ns in all), hold 0.096 ns (0.00 ns in all)
   ECO after repair_timing shift slow: setup 13.312 ns (0.00 ns in all), hold -0.143 ns (-0.48 ns in all)
   ECO: 76 cells new, resized or moved; 130 nets to route again

Sign-off on the ECO's database (no GDS, so no DRC, LVS or fill):

.. code-block:: text

   PASS  size, placement, structure, antenna, equiv, parasitics, electrical,
         corners, macros, constrained, exceptions, sdc, routing
   FAIL  crossings    12 of 13 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_pix_rx.lost_count[3] (pix_clk) to u_core.u_pix_rx.u_lost_count_sync.bit_sync[3].u_synchronizer.stage1 (core_clk)
   FAIL  slack        38 of 42 items passed
           fail removal/shift/slow_1p08V_125C: -0.15033 ns (at least 0), rst_n to u_core.u_pix_rx.lost_gray[1]$_DFFE_PN0P_/RESET_B; 7 of 1187 endpoints miss
           fail removal/func/fast_1p32V_m40C: -0.000603 ns (at least 0), rst_n to u_core.u_core_reset.stage2$_DFF_PN0_/RESET_B
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 170.3 ps (at most 150), u_core.u_res_fifo.entry_store[141].word[24]$_DFF_P_/CLK; 1 of 10988 pins over

Causes
------

- Crossings: synthesis merged the lost-frame count's top Gray bit with the
  binary count's equal top bit (as it does for the FIFO pointers), so the
  crossing starts at ``lost_count[3]``. The bit is now listed with the Gray
  crossing (4649852), and ``signoff run --only crossings`` on this database
  then passes.
- Removal: a detour buffer at global routing (``sg13g2_buf_8``) drove
  ``rst_n``'s net after the pad, ahead of the tree stage's delay cells, and
  took 0.3 ns of the shift removal margin that those cells had been sized
  for. Hold repair leaves input paths to those cells. Since 4649852 the nets
  into the delay cells and the pad's buffers are held out of the global-route
  repairs, and the tree stage repairs ahead of counting the cells; checked to
  global routing only (+0.35 to +0.67 ns of shift removal at fast there).
- Clock-pin slew: ``clock_leaf_1034`` drove two registers 240 um apart, since
  the tree stage split a node's sinks into leaves by count alone. The ECO
  enlarged it to ``sg13g2_buf_16``, and the wire still gave 170 ps. Since
  898de78 leaves are also split by span (``dev-3``).
