route-1: first routed chip and sign-off of its timing and layout
================================================================

The first pass from RTL to a sealed and filled GDS ran in a work folder of
its own at 8 threads, with the flow as it stood between commits 5c40a03 and
a82932c. The four flow commits after it (the input delay cells kept from
buffer removal, the res_clk balance, the shift SDC for ``res_ready`` and the
seal ring's orientation, up to 07cc4c2) are not in this database. ``make
signoff`` has not run end to end yet.

Stage times: synthesis 39 s, floorplan 32 s, placement 313 s (with the
sixteen scan chains stitched), clock tree 330 s, global route with repair
512 s, detailed route 1,134 s, final report 42 s, GDS 8 s, seal ring, fill and
picture 195 s.

.. list-table:: Flow timing (both corners in one session, flow constraints)
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - after the clock tree
     - -0.63 / -21.7
     - -1.76 / -110.7
   * - after global route
     - -0.05 / -0.17
     - -1.67 / -60.4
   * - final, extracted, slow
     - -1.64
     - -1.49
   * - final, extracted, fast
     - +2.56
     - -0.75

Global route had no overflow at 20% usage. Detailed routing ended with no
router violation (18,271, 3,418, 2,745, 36, 3, 0 over its iterations) and no
antenna violation.

Sign-off of timing and layout
-----------------------------

``signoff run signoff/laager.toml -D work=build/flow-p2/run2 --only
timing,layout -j 8`` took 4 minutes. Placement, macros, grid, antenna, power,
ir, corners, parasitics, sdc, constrained and exceptions pass. Routing,
slack, clocks and electrical fail:

.. code-block:: text

   routing   top_layer | 70 nets above TopMetal1: core_clk on TopMetal2 at 378.000 105.000 um, ...
   slack     setup/func/slow_1p08V_125C | -4.2473 ns, pix_d1[3] to u_core.u_res_fifo.entry_store[130].word[29]$_DFF_P_/SCD; 63 of 23253 endpoints miss
             hold/func/slow_1p08V_125C | -0.011452 ns, u_core.u_bank_b0.sram_write_data[59]$_DFF_P_/Q to u_core.u_bank_b0.u_sram.u_macro/A_DIN[59]
             output_hold/func/fast_1p32V_m40C | -0.48395 ns, u_core.u_res_tx.res_d0[9]$_DFF_PN0_/Q to res_d0[9]; 37 of 38 endpoints miss
             removal/shift/slow_1p08V_125C | -1.5821 ns, rst_n to u_core.u_res_fifo.u_read_pointer.gray[1]$_DFFE_PN0P_/RESET_B; 111 of 1156 endpoints miss
             hold/shift/slow_1p08V_125C | -3.4374 ns, res_ready to u_core.u_res_tx.u_ready_sync.stage1$_DFF_PN0_/D
   clocks    port_skew/func/slow_1p08V_125C/core_clk | 0.55772 ns (at most 0.5)
             port_skew/shift/slow_1p08V_125C/core_clk | 1.4632 ns (at most 1.2)
             slew/func/typ_1p20V_25C | 508.51 ps (at most 150), u_core.u_res_fifo.entry_store[153].word[16]$_DFF_P_/CLK; 108 of 10942 pins over
   electrical slew/func/slow_1p08V_125C | 74 pins over; worst _65840_/B 4.361 ns (at most 2.507)
             capacitance/func/slow_1p08V_125C | 61 pins over; worst pix_d1_core[3]_hold_0/X 404.4 fF (at most 300)
   figures   power_mw=203.0 macro_power_mw=55.4 pad_power_mw=63.7 ir_drop_pct=0.685 router_violations=0
             wire_length_um=3849114 utilisation_pct=69.8 placed_cells=64035

Causes as far as they are understood:

- The setup miss is a scan-data pin (``SCD``) that the chain head's scan
  input reaches from a pixel pad through the hold delay cells after the pad,
  judged against the 8.695 ns crossing bound in function mode, where
  ``scan_en`` is 0 by case analysis. The function path of that register is
  not the one that fails.
- The output hold misses come from ``res_clk`` reaching its pad later than
  the result registers' clock after routing. A balance of 0.8 ns was
  committed after this run.
- The shift-mode removal misses come from setup repair removing the delay
  cells after ``rst_n``, which a later commit keeps.
- The port pins of the pads lie on TopMetal2 at the bond pads, above the
  locked top signal layer. ``flow/pad_ring.tcl`` must put them on TopMetal1.
- The clock-pin slew of 508 ps is on result-buffer entry registers behind
  their clock gates, which drive too many sinks.

The project's own checks on this database
-----------------------------------------

.. code-block:: text

   clock_insertion  FAIL 3.825 ns (slow, shift; res_tx registers through the test clock mux), 3.104 ns in function
   clock_skew       FAIL 2.21 ns (slow, shift), 1.489 ns in function
   ir_drop_125      PASS 1.722% on VSS, 1.689% on VDD, at 1.25 x 178.9 mW of the decode pass
   supply_em        FAIL 96% of the LEF limit on a Metal1 followpin beside res_fifo's sg13g2_buf_16 clock buffers
   tm2_spacing      PASS closest pair 5.00 um (core ring and pad ring buses)
   utilization      FAIL 49.6% of the free core after placement (52% wanted)

The trunk of ``core_clk`` has its double-width rule but routed on Metal2 and
Metal3 (542 and 1,251 um), not on TopMetal1 and Metal5, because the router
gives its clock layer range to every clock net that drives no register.

Not run on this database: the DRC and LVS decks, gate-level simulation,
equivalence, structure and crossings. The fill density of Activ and Metal1
is unchecked.

Logic and deck checks on route-1
--------------------------------

``signoff run signoff/laager.toml -D work=build/flow-p2/run2 --only
gatesim,size,equiv,rtl,structure,crossings,drc,lvs,goals -j 6`` ran next on
the same database, at commit 1618fee with the configuration of that time. It
took about 60 minutes, most of it DRC (3,396 s), LVS (1,274 s) and the RTL
comparison (1,428 s).

.. code-block:: text

   PASS  size        synth_cells=49460
   PASS  structure   7 of 7
   PASS  equiv       6 of 6 (scan_en = 0; the res_d0 test-mux outputs not compared)
   PASS  gatesim     24 of 24 (synthesized and final netlists)
   PASS  lvs         23 of 23
   PASS  rtl         6 of 6
   FAIL  crossings   6290 crossings with no [[crossing]] entry
   FAIL  drc         3 of 14 items
   ERROR goals       no bench figure in a run without the bench

The crossings were then listed in ``signoff/laager.toml`` (commit 761240c),
and ``--only crossings`` on the same database passed 13 of 13. The DRC
faults:

.. code-block:: text

   AFil.g     min global Activ density 35%              (fill ran without Activ)
   GFil.g     min global GatPoly density 15%            (same)
   M2.j       min global Metal2 density 35%
   M2Fil.h    Metal2 coverage 25% in 800 x 800 um       11 windows
   M3Fil.h .. M5Fil.h                                   6 windows each
   Slt.c.TM1  TopMetal1 wider than 30 um without slits  3 supply straps
   Slt.c.TM2  TopMetal2 wider than 30 um without slits  7 supply straps
   TV2.a/b    TopVia2 width and space                   60 cuts each

The slit faults are the 40 um straps from the supply pads to the core ring.
The TopVia2 faults are where a strap's via array overlaps the grid's own
array at a TopMetal2 stripe's end on the ring, which merges cuts. Both are
fixed in ``flow/pdn_finish.tcl`` after this run (30 um straps, and arrays
kept 1.1 um from the grid's). The density faults need a fill of Activ and
GatPoly and a denser metal fill than the kit's fill script with its Activ
step left out.
