route-4: make signoff with the SRAM clock leaves, the rst_n fix and the new ECO repair
======================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty build
folder, on 8 threads. The clone followed main up to the stage that each
change touched, so every stage's recorded inputs equal the files of commit
3490510. The stages took: synthesis 49 s, floorplan 7 s, placement 4.4 min,
tree 13.0 min, global routing 4.5 min, detailed routing 31.3 min, ECO 20
min (sign-off's extraction 1 min, repair and routing 1,088 s), finish 4 min,
and sign-off about 85 minutes, most of it in the DRC deck's extra rules on
one core.

What changed since route-3
--------------------------

* Clock sinks on an SRAM are clustered at the pin, not at the SRAM's
  centre (b02c886). In route-3 the leaves of ``u_bank_b3`` stood 200 um
  below its pins, and its ``A_BIST_CLK`` was the latest sink of all.
* ``rst_n``'s delay cells: the room for function recovery is measured with
  ``test_mode`` at 0 (b02c886, after 94dc6b4). With ``test_mode`` free the
  two test reset bypass gates read as function paths into the pixel side and
  got no cells, which gave -1.02 ns of shift removal at the tree stage of a
  trial.
* ``res_clk`` leads the result registers by about 1 ns instead of 0.8 ns
  (2f0d13f): three buffers in its chain instead of five.
* TopMetal1 blocked over the core except along the trunk (944d566).
* The ECO reads placement estimates ahead of sign-off's SPEF, so that nets
  which the repair makes or changes get a wire load, holds nets that are
  over the fanout limit only by their antenna diodes out of
  ``repair_design`` (b02c886), repairs setup with 0.1 ns more margin, and
  enlarges clock buffers whose edge at a register clock pin is over
  0.20 ns at slow (3490510).

On route-3's routed database the new ECO repair ended at +0.041 ns setup in
its own figures, where route-3's had reported -0.268 ns and routed to
-1.263 ns. With placement estimates first, its figure after
``repair_design`` fell to -1.267 ns, the value that sign-off later measured
on route-3, so the repair now sees what it does.

Results
-------

Sign-off ended ``SIGNOFF FAIL laager (not signed off): 26 passed; failed:
slack, clocks; open: electrical``, and failed only because of the pending
list: the rows for slack and clocks had nothing left under them, which
sign-off counts as a failure. DRC (3 of 3, in 4,531 s), LVS (24 of 24),
gatesim (24 of 24), equivalence, coverage, mutants, IR and power pass. Every slack item passes (setup, hold, recovery,
removal, output setup and hold, in both modes at the three corners), and so
does every clock item, the clock-pin slew included. Electrical stays open:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst _66100_/A 3.207 ns (at most 2.507), _66099_/Y 3.202 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst _59839_/Y 320.1 fF (at most 300),
        u_core.u_acc_lane0.capture_pixel[0]$_DFF_P_/Q 309 fF (at most 300)
   fail pending/*: nothing fails under the pending row laager:slack:*: remove the row
   fail pending/*: nothing fails under the pending row laager:clocks:*: remove the row

The slew misses are four nets of one load each whose driver and load lie on
either side of an SRAM row, such as ``_66099_`` (``sg13g2_nand3_1`` at
1777, 1844 um) and its load at 1777, 1481 um across ``u_bank_b3``. The
ECO's ``repair_design`` found them in the extraction and left them, since
it judges a net that it would change on a straight Steiner tree.

The project's own checks on the final database (``make own-checks``), with
the clock report's table:

.. code-block:: text

   corner   mode    sinks  SRAM  earliest    latest    skew   latest sink
   slow     func    10210    16     1.961     2.464   0.502   u_core.u_bank_b2.sram_write_data[19]$_DFF_P_/CLK
   slow     shift   10973    16     1.961     2.580   0.619   u_core.u_pix_rx.entry_store[9].word[1]$_DFF_P_/CLK
   typical  func    10210    16     1.299     1.628   0.329
   fast     func    10210    16     0.917     1.187   0.270

   clock_insertion: PASS 2.580 ns (slow shift, limit 3.5 ns)
   clock_skew: FAIL 0.619 ns over the limit (slow shift, limit 0.6 ns)
   clock_trunk: FAIL 5 trunk nets clock_trunk_0_net runs 74 um on Metal4 away from its ends, with 4 vias there
   ir_drop_125: PASS 1.269% (VDD 1.269%, VSS 1.269%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 34.1% of the LEF limit on Metal1 at 915.3 1088.6 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.0%
   scan_flush: PASS 16 chains, 10940 registers, every chain shifts its length with no unknown bit (6_final.v, 71 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (12 s)

The floorplan and scan chain rules pass. ``make signoff`` exited with 2.

The SRAM clock pins now lie between 2.059 and 2.413 ns, and ``A_CLK`` and
``A_BIST_CLK`` of each SRAM within 0.10 ns of each other. In function mode
the skew is 0.502 ns. In shift the pixel side's registers, clocked through
the trunk tap, two tap buffers and the test clock mux, come 0.12 ns after
the latest in function and set the skew. The trunk's Metal4 is the ECO's
reroute of the trunk, as in route-3 (``trunk-1``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-3``
     - ``route-4``
   * - function setup, slow
     - -1.263 ns (65 endpoints)
     - met
   * - function recovery, slow
     - -0.809 ns
     - met
   * - output hold, fast
     - -0.013 ns
     - met
   * - clock-pin slew at typical
     - 159.4 ps, 1 pin over
     - met
   * - slew and capacitance pins at slow
     - 8 and 3
     - 8 and 5
   * - core clock skew at slow, function and shift
     - 0.605 and 0.634 ns
     - 0.502 and 0.619 ns
   * - core clock insertion at slow
     - 2.592 ns
     - 2.580 ns
   * - setup after global routing
     - -0.288 ns
     - -0.072 ns
   * - TopMetal1 after detailed routing
     - 3,836 um, 27 signal nets on it
     - 994 um, inside the trunk's corridors

Fixes that followed
-------------------

* The ECO puts an ``sg13g2_buf_8`` at the driver of every net that the
  extraction shows over a slew or capacitance limit, ahead of
  ``repair_design`` (6aa6efd). On route-4's routed database it buffered 14
  nets, and its repair ended at +0.165 ns setup and +0.054 ns hold.
* The ECO enlarges the test clock tap buffers while the shift sinks come
  after the function sinks (6111fa7). On route-4's routed database one step
  brought them level.
* The trunk's guides take grid columns clear of the supply straps
  (a4b6d82, ``trunk-1``).
* The pending rows for slack and clocks are gone.
