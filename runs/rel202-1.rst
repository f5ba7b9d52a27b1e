rel202-1: release run of 2.0.2
==============================

Release 2.0.2 is 2.0.1 with fault R38 mended: pixel pairs lost while
``core_clk`` is stopped are reported however many they are, since each loss
travels with the pixel FIFO's entries instead of crossing the clocks as a
count (``runs/bench-6.rst``). The run built every stage from an empty build
folder in a clean clone at 8 threads:

- synthesis to detailed routing at a45eaf2, from 15:57 to 17:12 (placement
  at 16:07, the tree stage at 16:22, global routing at 16:28);
- a first ECO and finish at a45eaf2, from 17:12 to 17:56. The own clock
  check failed on its final database (below), so this database was not
  signed off;
- the ECO and finish again at 93a2509, from the same routed database, from
  18:33 to 19:02. 93a2509 changes only the ECO's clock trim
  (``flow/eco_repair.tcl``), so the stage records reran the ECO and finish
  and nothing before them;
- ``signoff run --record`` on the final database (only the checks that give
  the recorded figures), committed as ``runs/signoff.csv`` in 06798ab;
- ``make signoff SIGNOFF_ARGS=--release`` at 06798ab, which rebuilt no
  stage, and the full DRC deck on the GDS with its own ``--out``, beside it.

The first ECO and the clock trim
--------------------------------

The first ECO ran one round: sign-off's extraction of its result gave
setup +0.155 ns and hold +0.042 ns, so no second round was needed. Its clock
trim, with the 0.42 ns window of the aim, moved 108 buffers in its first
round and widened the core clock skew in the ECO's timing from 0.666 to
0.691 ns, so the round was undone. The finished database then failed the
own clock check:

.. code-block:: text

   clock_skew: FAIL 0.618 ns over the limit (slow shift, limit 0.6 ns)
   slow func:  earliest 1.936 ns at u_core.u_res_fifo.entry_store[53].word[4],
               latest 2.547 ns at u_core.g_two_lanes.u_dec_lane0.side_mask_a[9], skew 0.612 ns
   slow shift: latest 2.554 ns at u_core.u_pix_rx.entry_store[14].word[2], skew 0.618 ns

Trials of the same trim on the routed database, with a script outside the
tree that ran the trim with other windows and undid it each time (not
committed), gave these skews in the ECO's timing (sign-off's slow
extraction in function, 0.054 ns wider than the own check's measure on this
tree):

.. code-block:: text

   window 0.42 ns: 108 buffers, 0.691 ns, undone, 0.666 ns kept
   window 0.50 ns:  49 buffers, 0.692 ns, undone
   window 0.54 ns:  23 buffers, 0.531 ns
   window 0.56 ns:  26 buffers, 0.626 ns (its third round undone)
   window 0.58 ns:  44 buffers, 0.590 ns
   window 0.60 ns:  20 buffers, 0.522 ns

A trim only upsizing late buffers, or one resizing only the buffers whose
sinks all lie in the last or first 30 to 80 ps, did no better (0.626 ns at
best, most rounds undone). Since the step from one window to the next can't
be foreseen, 93a2509 runs the trim from the routed tree with windows of
0.42, 0.48, 0.54 and 0.60 ns and keeps the narrowest. The second ECO:

.. code-block:: text

   window 0.42 ns gives 0.666 ns, 0 swaps
   window 0.48 ns gives 0.597 ns, 54 swaps
   window 0.54 ns gives 0.531 ns, 23 swaps
   window 0.60 ns gives 0.522 ns, 20 swaps
   kept: window 0.60 ns, 20 buffers a size up or down
   before:      setup func slow +0.083 ns, hold func fast +0.003 ns; data transition 1.472 ns at _53127_/A
   after trim:  setup +0.195 ns, hold fast -0.005 ns (estimates)
   17 sg13g2_buf_8 at the drivers of detour nets; repair_design and repair_timing
   after:       setup +0.195 ns, hold +0.050 ns (estimates), data transition 1.260 ns; 122 cells, 242 nets routed again
   sign-off's extraction of the round: setup +0.192 ns, hold +0.020 ns, so one round

Verdict
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS laager: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed with the release bars: lock, design, size, structure,
placement, equiv, parasitics, crossings (14 of 14), electrical, corners,
slack (42 of 42), antenna, bench (17 of 17), grid, exceptions,
constrained, clocks (16 of 16), sdc, macros, routing, coverage, lvs (24 of
24), power, ir, drc (3 of 3, the kit's extra rules left out of a release),
mutants, gatesim (24 of 24, which includes ``frames`` with the 64 lost-pair
trials on the synthesized and final netlists), goals and record.
``signoff/pending`` holds no row. ``make signoff`` exited with 0.

Worst slack by kind (sign-off):

.. code-block:: text

   setup/func/slow      +0.219 ns  u_acc_lane0.update_projector to u_bank_b0.sram_write_data[19]
   recovery/func/slow   +0.192 ns  rst_n to u_pix_reset.stage2/RESET_B
   hold/func/fast       +0.020 ns  u_dec_lane0.side_binary_b[5][0] to u_bank_a2.sram_write_data[59]/SCD
   removal/func/fast    +0.127 ns  u_pix_rx.restart_registered to u_pix_rx.u_core_reset.stage2/RESET_B
   slew/shift/typ       95.4 ps    clock pins, 0 of 11,050 over 150 ps
   power                168.9 mW   test=sustained, func, typical (clock 19.3 mW, SRAMs 55.4 mW)
   sign-off IR          VDD 0.425%, VSS 0.603% (at most 1.6%)

Coverage by the design's bench alone: lines 99.8% (850 of 852), branches
99.7% (356 of 357). Mutants: 28 of 30 caught (one proved equivalent,
``acc_lane.sv:136``; one set aside by sign-off's rule for RAM idle pins and
redrawn, ``bank_port.sv:109``) and 18 of 20 in control logic. The
survivors are ``mbist.sv:68``, ``bank_port.sv:122``, ``mbist.sv:149`` and
``dec_lane.sv:121``, which the probe runs ``bist_fault`` and
``clock_gates`` catch.

Own checks, gate checks and floorplan rules
-------------------------------------------

.. code-block:: text

   clock_insertion: PASS 2.557 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.513 ns (slow shift, limit 0.6 ns)
   clock_trunk: PASS 5 trunk nets
   ir_drop_125: PASS 1.295% (VDD 1.295%, VSS 1.286%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 32.6% of the LEF limit on TopMetal2 at 761.5 2324.6 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.5%
   signal_layers: PASS 66728 signal nets on Metal1 to Metal5, 6 trunk nets up to TopMetal1
   spare_cells: PASS 23 groups, 368 cells of 4,090 um2, largest register distance 325 um (buf) of 350 um, 23 spare registers on ungated leaves up to 100 um away
   chip_id_ties: PASS 16 tie cells, dont_touch, 7 read-logic inputs high and 9 low for 0x51D2, the farthest 9.5 um from its input
   spare register clock power: 142.5 uW in the 23 registers, 188.2 uW in the 64 clock cells that serve only them (0.331 mW in all)
   scan_flush: PASS 16 chains, 11010 registers, every chain shifts its length with no unknown bit (6_final.v, 88 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (14 s)

The floorplan rules passed: utilization 52.5% of the free core, halos,
pad counts and sides, SRAM orientations, signal layers, 16 scan chains of
688 to 689 registers with 17 lockup latches and their ends, the 23 spare
registers outside the chains, and the synchronizers' first stages.

The clock check's slow sinks run from 2.044 ns (``spare_19_flop_0``) to
2.557 ns (``u_dec_lane0.side_binary_a[10][6]``) in function and in shift.
Skew is inside the 0.6 ns limit but over the 0.45 ns aim. The power-grid
check: 111.89 mW of cells and 57.31 mW of SRAMs at 1.0x, analysed at 1.25x
(211.50 mW).

The routed picture (``runs/laager_routed.png``) is this run's
``laager_chip.png``.

The full DRC deck
-----------------

``signoff run --only drc -j 6`` without ``--release`` (the kit's extra
rules included, own ``--out``) passed on this run's GDS (MD5
ec5235fc06b9ad50cb8c68c52f8d2f8f, sha256 da52a692b1e4aa24...) in 4,880 s,
beside the release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4880 s
   note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)

Hand-off views
--------------

``make handoff`` at 06798ab, from the final database (sha256
1d05ccb387f0081d...), SPEF from sign-off's extraction per corner. From its
``manifest.txt``:

.. code-block:: text

   da52a692b1e4aa24...  laager_chip.gds
   3ba8fdaa8251d850...  laager_chip.lef
   535ed4e6ad8ee74e...  laager_chip.v
   96015c43b0388503...  laager_chip.pg.v
   2ae6f4107beaaf18...  laager_chip_slow_1p08V_125C.lib
   5822eecb1d0dcf62...  laager_chip_typ_1p20V_25C.lib
   3d4d8504590c01f6...  laager_chip_fast_1p32V_m40C.lib
   a98f7b09c1d33fa9...  laager_chip_slow_1p08V_125C.spef
   77d77ddc73bf5072...  laager_chip_typ_1p20V_25C.spef
   c5e7137141a92c91...  laager_chip_fast_1p32V_m40C.spef
   f34a05da840b6879...  laager_chip_func.sdc
   86a86e59d7f8b09f...  laager_chip_shift.sdc

Its ``pad_map.rst`` has the same table as ``doc/pad_map.rst``; only the
header, which names the database, differs (the committed map names
``route-7``), so the pads have not moved since 1.0.

2.0.2 against 2.0.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0.1 (``rel201-1``)
     - 2.0.2 (``rel202-1``)
   * - setup at slow, hold at fast (sign-off)
     - +0.115 ns, +0.030 ns
     - +0.219 ns (recovery +0.192 ns), +0.020 ns
   * - worst data edge at slow, pads aside
     - 1.218 ns
     - 1.260 ns
   * - synthesized cells, scan registers
     - 50,027; 10,993
     - 50,261; 11,010
   * - cell area, wire
     - 1.2473 mm2, 3.840 m
     - 1.2433 mm2, 3.857 m
   * - power in the decode pass
     - 169.7 mW
     - 168.9 mW
   * - core clock insertion and skew at slow (own check)
     - 2.616 ns, 0.556 ns
     - 2.557 ns, 0.513 ns
   * - clock-pin slew at typical
     - 104.1 ps
     - 95.4 ps
   * - ECO rounds, buffers on nets across an SRAM row by the ECO
     - 3; 10
     - 1; 17
   * - spare groups, spare clock power
     - 21; 0.314 mW
     - 23; 0.331 mW

The pixel FIFO's 16 entries grow by two mark bits each, and the lost count,
its synchronizer and its reported copy go: 17 more scan registers in all.

Gaps
----

- The trim windows were chosen from trials on this run's routed database.
  The four windows are tried on every database, but a later layout may do
  best with a window between them.
- The hand-off views were written by ``make handoff`` on this build at
  06798ab, after sign-off (listed below); they were not loaded into
  another tool here.
