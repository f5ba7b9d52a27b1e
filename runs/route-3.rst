route-3: make signoff with the project's clock tree, trunk and ECO
==================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty build
folder, on 8 threads. The clone followed main while the run went on, and each
stage ran again when the content of its inputs changed; at the end every
stage's recorded inputs equal the files of commit 1a7018a, so the results are
those of a build of 1a7018a. The stages took: synthesis 42 s, floorplan 6 s,
placement 5.1 min, tree 15.4 min, global routing 6.4 min, detailed routing
35.3 min, ECO about 17 min (sign-off extraction 1.2 min, repair and routing
854 s), finish 4 min, and the sign-off run 80 minutes, most of it in the DRC deck's
extra rules on one core.

What changed since route-2
--------------------------

* Result pads of 16 mA (design review R17).
* The core clock tree of the project's own (``tree-1``): trunk, three
  distribution levels, cloned clock gates as nodes, leaf buffers, trim, and
  the ``pix_clk`` tree built the same way.
* The trunk on TopMetal1 and Metal5 through guides of its own.
* ``rst_n``'s delay cells pin by pin, ``ring_in`` held to ``core_clk`` for
  shift hold, SRAM input hold cells at the pins, the result data path bounded
  in the flow.
* The supply grid at a 30 um strap pitch (``power-grid``).
* Lockup latches at their registers (``place-4``).
* The ECO stage on, on sign-off's own extraction (``eco-1``).

Trials that this run needed first
---------------------------------

Each stopped the run and was fixed before it went on:

* FLW-0120, a loop in the first delay-chain helper.
* RSZ-3009 at ``pad_ring_in/p2c`` and, with the pads' nets ``dont_touch``,
  ODB-0373: hold repair after global routing tried to buffer a pad's own net.
  Hold repair now leaves the paths from the input pads to their delay cells.
* 4,787 global-route overflows in ``run3b``: the SRAM input delay cells had
  gone to the SRAMs' corners, not to their pins.
* STA-0562 on the floorplan's written SDC: the result-path bound named
  registers that scan replacement renames.
* Removal at the reset synchronizers (-1.48 ns at slow) with no delay cells
  ahead of them: ``rst_n``'s cells now go pin by pin.

Results
-------

Sign-off (``signoff run --record``) ended ``SIGNOFF OPEN laager (not signed
off): 26 passed; open: slack, clocks, electrical``. DRC (3 of 3, the 967
pad-edge markers inside the I/O cells not counted), LVS (24 of 24),
equivalence, the RTL comparison, gatesim (24 of 24, with BIST and the scan
flush on the final netlist), crossings, structure, bench, coverage, mutants,
IR and power, routing and antenna all pass. ``runs/signoff.csv`` holds the
run's figures.

The misses, from sign-off's reports:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.263 ns (at least 0), u_core.u_result_window.ahead[0]$_DFFE_PN0P_/Q to
        u_core.u_res_fifo.entry_store[138].u_clock_gate.u_cell_clone_5/GATE; 65 of 24448 endpoints miss, by 30.28 ns in all
   fail recovery/func/slow_1p08V_125C: -0.80858 ns (at least 0), rst_n to u_core.u_pix_rx.u_pix_reset.stage2$_DFF_PN0_/RESET_B;
        5 of 1156 endpoints miss, by 3.518 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.013413 ns (at least 0), u_core.u_res_tx.res_valid$_DFF_PN0_/Q to res_valid;
        3 of 38 endpoints miss
   fail slew/func/typ_1p20V_25C: 159.36 ps (at most 150), u_core.u_res_fifo.entry_store[116].word[27]$_DFF_P_/CLK; 1 of 10957 pins over
   fail slew/func/slow_1p08V_125C: 8 pins over; worst _65068_/B 2.977 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place28513/X 319.3 fF (at most 300)

``make signoff`` then ran the project's own checks, the gate-level checks
and the floorplan rules, and exited with 1 because two own checks fail. The
scan flush on the final netlist (16 chains, 10,940 registers, 83 s), the
four-state reset check and every floorplan and scan chain rule pass. The
own checks:

.. code-block:: text

   clock_insertion: PASS 2.592 ns (slow shift, limit 3.5 ns)
   clock_skew: FAIL 0.634 ns over the limit (slow shift, limit 0.6 ns)
   clock_trunk: FAIL 5 trunk nets clock_trunk_0_net runs 74 um on Metal4 away from its ends, with 4 vias
        there; clock_trunk_1_net runs 24 um on Metal4 away from its ends, with 2 vias there
   ir_drop_125: PASS 1.279% (VDD 1.271%, VSS 1.279%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.0% of the LEF limit on Metal1 at 840.3 1591.4 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.0%

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-2``
     - ``route-3``
   * - function setup, slow
     - -2.31 ns (37 endpoints)
     - -1.263 ns (65 endpoints)
   * - function recovery, slow
     - -1.67 ns
     - -0.809 ns
   * - function hold, every corner
     - -0.28 ns (SRAM inputs)
     - met
   * - shift hold, slow
     - -1.12 ns (``ring_in``)
     - met
   * - output setup and hold
     - setup -0.026 ns
     - setup met, hold -0.013 ns at fast
   * - clock-pin slew at typical
     - 444.6 ps, 189 pins over
     - 159.4 ps, 1 pin over
   * - slew and capacitance pins at slow
     - 21 and 21
     - 8 and 3
   * - core clock insertion at slow
     - 3.940 ns
     - 2.592 ns
   * - core clock skew at slow
     - 1.217 ns
     - 0.634 ns (shift), 0.605 ns (function)
   * - trunk layers
     - Metal1 to Metal4
     - TopMetal1 and Metal5, 98 um of Metal4 on two nets
   * - global-route usage, overflow
     - 19.0%, 0
     - 17.5%, 0
   * - IR drop at 1.25 times power
     - 1.870%
     - 1.279%
   * - supply current density
     - 122.1% of the LEF limit
     - 33.0% (the check now judges Metal1 rails from the cells' currents,
       ``power-grid``)
   * - DRC, LVS
     - clean, 23 of 23
     - clean, 24 of 24


Findings
--------

* The ECO made setup worse. Before it, sign-off's extraction gave -0.776 ns
  (51 endpoints, -22.60 ns in all); the ECO's own repair reported -0.268 ns,
  but after routing the worst path runs through two ``sg13g2_buf_1`` that
  its repair put on a clock-gate enable net, each driving 210 to 270 fF with
  1.3 to 1.7 ns edges. Those nets had no parasitics in the ECO's session
  (EST-0027), so the repair judged them on wire-load models. The next ECO
  should estimate the new nets before it repairs, or repair once more on a
  fresh extraction.
* The recovery miss comes from ``rst_n``'s chain ahead of the reset bypass
  gate ``_60075_``: six cells for shift removal, while the gate's output also
  resets the pixel side's core-reset synchronizer in function mode. The
  flow's 30 ns bound on ``rst_n`` hid that recovery from the tree stage. The
  fix, 94dc6b4, measures every chain's room with that bound lifted.
* The extracted skew (0.605 ns in function) is wider than at placement
  (0.32 ns): the trim balanced on placement estimates. The SRAM clock pins
  come last (2.563 ns) and the result buffer's clones first (1.958 ns).
* Detailed routing laid 3,836 um of TopMetal1, and the ECO's routing 10,356
  um, on 27 signal nets beside the trunk, since the router may use
  TopMetal1 off a net's guides. Requirement 6 gives TopMetal1 to the grid and
  clock trunks. The flow now blocks TopMetal1 over the core except along the
  trunk (944d566); on ``run3c``'s global routes the router then used 996 um of
  TopMetal1, all of it the trunk's, and converged with no violation. Not yet
  run in a whole flow.
* The trunk check fails on 74 um of Metal4 on ``clock_trunk_0_net`` and
  24 um on ``clock_trunk_1_net``. A later reading of this run's databases
  (``trunk-1``) placed them along the vertical run, where the ECO's reroute
  stepped down from TopMetal1 beside a supply strap, and not between the
  trunk buffer and the ``pix_clk`` test tap, as first written here.


Clock report
------------

From ``scripts/check_clock.py`` on the final database (the project's clock
check, run by ``make own-checks``):

.. code-block:: text

   corner   mode    sinks  SRAM  earliest    latest    skew   latest sink
   slow     func    10210    16     1.958     2.563   0.605   u_core.u_bank_b3.u_sram.u_macro/A_BIST_CLK
   slow     shift   10973    16     1.958     2.592   0.634   u_core.u_pix_rx.entry_store[10].word[19]$_DFF_P_/CLK
   typical  func    10210    16     1.315     1.725   0.410   u_core.u_bank_b3.u_sram.u_macro/A_BIST_CLK
   fast     func    10210    16     0.926     1.243   0.317   u_core.u_bank_b3.u_sram.u_macro/A_BIST_CLK

   clock     corner    sinks  earliest    latest    skew
   pix_clk   slow        550     1.733     2.122   0.389
   ring_clk  slow        213     1.157     1.313   0.156

   res_clk   corner    pad input  pad pin  registers  earliest    latest    lead
             slow          1.295    4.883         37     1.760     2.081   0.465

The latest sink at slow in function mode is one SRAM clock pin,
``u_bank_b3``'s ``A_BIST_CLK``, 0.28 ns after the same SRAM's ``A_CLK``
(2.280 ns): the two pins of one SRAM went to different leaf buffers. Without
it the function-mode skew would be about 0.45 ns. The trunk's nets carry the
``clock_trunk`` rule (3.28 um on TopMetal1, 0.4 um on Metal2 to Metal5, double
spacing).

Latency of the core clock
-------------------------

``scripts/clock_levels.tcl`` on the final database with sign-off's slow
extraction, function mode, from the pad pin of ``pad_core_clk``, against the
plan's budget:

.. code-block:: text

   stage                       cells earliest   latest    plan
   input pad                       1    0.139    0.139    0.3
   trunk buffer 0                  1    0.285    0.285
   trunk buffer 1                  1    0.427    0.427
   trunk buffer 2                  1    0.573    0.573
   trunk buffer 3                  1    0.713    0.713
   trunk end, spine centre         1    0.883    0.883    1.2 (0.9 of trunk)
   distribution level 3            3    1.089    1.122
   distribution level 2           22    1.320    1.605
   distribution level 1          176    1.521    1.948    1.6 (0.4 of branch)
   node: clock gate             1376    1.776    2.281    1.85 (0.25 of gate)
   node: buffer                   78    1.898    2.399
   leaf buffer                  2189    2.022    2.598
   sinks                       10212    2.025    2.678    3.1 (five levels, 1.2)

This table has no derates; the project's clock check, with the SDC's derates
on nominal extraction, gives 1.958 to 2.563 ns at slow in function mode. The
trunk on TopMetal1 is faster than its budget, the distribution slower, and the
wires of level 1 differ most (0.43 ns between its earliest and latest
buffer).

The picture ``runs/laager_tree.png`` shows the tree of this run's tree stage
over the floorplan.
