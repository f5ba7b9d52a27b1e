rel201-1: release run of 2.0.1
==============================

Release 2.0.1 is revision 2.0 with the three faults of R35 to R37 mended.
The run built every stage once, from an empty build folder in a clean clone
at 8 threads:

- synthesis to detailed routing at 74be526, from 04:51 to 06:03 (placement
  after 9 minutes, the tree stage after 30, global routing after 39);
- the ECO and finish at c01db56, from the routed database, after the
  check run ``check201-1`` had shown that the ECO needed a third round. The
  flow inputs of 74be526 and c01db56 differ only in that round (the ECO
  rule in ``flow/Makefile.flow``), and the stage records show it. The ECO
  took three rounds, 55 minutes with the other run sharing the machine;
- ``signoff run --record`` on the final database (only the checks that give
  the recorded figures), committed as ``runs/signoff.csv`` in fd5a11b;
- ``make signoff SIGNOFF_ARGS=--release`` at fd5a11b, which rebuilt no
  stage, and the full DRC deck on the GDS with its own ``--out``.

Placement and the routed database before the ECO are byte-equal to
``check201-1``'s (``3_place.odb`` MD5 0db3a94d..., ``5_3_fillcell.odb``
bf49402e...), and so are the ECO's first two rounds.

Verdict
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS laager: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed with the release bars: lock, design, size, structure,
crossings (14 of 14), placement, equiv, bench (17 of 17), parasitics,
electrical, corners, slack (42 of 42), antenna, macros, grid, exceptions,
clocks (16 of 16), constrained, sdc, coverage, power, routing, ir, gatesim
(24 of 24, which includes ``stale_words`` and ``lost_frame`` with
``scan_en`` high in function on the final netlist), mutants, rtl, drc (3 of
3, the kit's extra rules left out of a release), lvs (24 of 24), goals and
record. ``signoff/pending`` holds no row. ``make signoff`` exited with 0.

Worst slack by kind (sign-off):

.. code-block:: text

   setup/func/slow      +0.115 ns  scan_lockup_0_0/Q to u_ring_reset.stage1/SCD
   hold/func/fast       +0.030 ns  u_bank_a0.sram_write_data[2] to the SRAM's A_DIN[2]
   recovery/func/slow   +0.262 ns  rst_n to u_ring_reset.stage1/RESET_B
   removal/func/fast    +0.264 ns  u_pix_rx.u_core_reset.stage2 to lost_count_reported[1]/RESET_B
   slew/func/typ        104.1 ps   clock pins, 0 of 11,031 over 150 ps

The full DRC deck
-----------------

``signoff run --only drc -j 6`` without ``--release`` (the kit's extra
rules included, own ``--out``) passed on this run's GDS (MD5
eafffb91980697e2c57ebbc536c5bb4e, sha256 a8a67aa2499e58c5...) in 5,340 s,
with the other runs sharing the machine:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5340 s
   note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)

The ECO
-------

.. code-block:: text

   round 1  before: setup func slow +0.052 ns, hold func fast -0.003 ns; data transition 1.487 ns at _67027_/A
            10 sg13g2_buf_8 (9 detour nets, and _29289_ over the data bound after repair_design)
            after: setup +0.102 ns, hold +0.034 ns (estimates), data transition 1.218 ns; 195 cells, 322 nets routed again
   round 2  sign-off's extraction of round 1: hold -0.050 ns at fast on 16 endpoints
            after: setup +0.113 ns, hold +0.034 ns (estimates); 31 cells, 69 nets routed again
   round 3  sign-off's extraction of round 2: hold -0.0008 ns at fast, 1 endpoint (side_binary_b[8][3])
            after: setup +0.115 ns, hold +0.034 ns (estimates); 1 cell, 8 nets routed again
   final (flow's RCX): func slow setup +0.115 ns, hold at fast +0.030 ns, data transition 1.218 ns at _48491_/C

The core clock trim ran in the first two rounds. In round 1 its first pass
took the skew on sign-off's extraction from 0.595 to 0.524 ns (estimates)
and its second pass to 0.710 ns, which was undone. Round 2 began at 0.600 ns
on the extraction and its trim, to 0.781 ns, was undone as well.

Own checks, gate checks and floorplan rules
-------------------------------------------

.. code-block:: text

   clock_insertion: PASS 2.616 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.556 ns (slow shift, limit 0.6 ns)
   clock_trunk: PASS 5 trunk nets
   ir_drop_125: PASS 1.302% (VDD 1.302%, VSS 1.300%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 34.9% of the LEF limit on Metal1 at 1185.3 778.7 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.3%
   signal_layers: PASS 66997 signal nets on Metal1 to Metal5, 6 trunk nets up to TopMetal1
   spare_cells: PASS 21 groups, 336 cells of 3,734 um2, largest register distance 325 um (buf) of 350 um, 21 spare registers on ungated leaves up to 122 um away
   chip_id_ties: PASS 16 tie cells, dont_touch, 7 read-logic inputs high and 9 low for 0x51D2, the farthest 9.5 um from its input
   spare register clock power: 130.1 uW in the 21 registers, 184.2 uW in the 59 clock cells that serve only them (0.314 mW in all)
   scan_flush: PASS 16 chains, 10993 registers, every chain shifts its length with no unknown bit (6_final.v, 85 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (15 s)

The floorplan rules passed: utilization 52.3% of the free core, halos,
pad counts and sides, SRAM orientations, signal layers, 16 scan chains of
687 to 688 registers with 17 lockup latches and their ends, the 21 spare
registers outside the chains, and the synchronizers' first stages.

Skew is inside the 0.6 ns limit but over the 0.45 ns aim (2.0: 0.439 ns).
The spare groups are a result of the run: placement gave 21 where 2.0 had
23.

The power-grid report:

.. code-block:: text

   Power at 1.0x: cells 112.59 mW, SRAMs 57.31 mW, core 169.89 mW; pads 40.99 mW, drawn from IOVDD and not from the core grid.
   Analysed at 1.25x: 212.37 mW, 177.0 mA into VDD and out of VSS.
   sign-off IR at 1.0x: 0.42825 % (at most 1.6), 5.14 mV at hold31405 (713.956, 1832.98)
   sign-off IR at 1.0x: 0.59725 % (at most 1.6), 7.17 mV at clock_leaf_1824 (1606.44, 1981.1)

The routed picture (``runs/laager_routed.png``) is this run's
``laager_chip.png``. ``make handoff`` was not run on this build.

2.0.1 against 2.0
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (``rel20-3``)
     - 2.0.1 (``rel201-1``)
   * - setup at slow, hold at fast (sign-off)
     - +0.395 ns, +0.052 ns
     - +0.115 ns, +0.030 ns
   * - worst setup path, func slow
     - ``u_acc_lane1.update_odd`` to ``u_bank_b3.sram_write_data[42]``
     - ``scan_lockup_0_0`` to ``u_ring_reset.stage1`` (its scan input)
   * - worst data edge at slow, pads aside
     - 1.247 ns
     - 1.218 ns
   * - synthesized cells, scan registers
     - 50,244; 10,971
     - 50,027; 10,993
   * - cell area, wire
     - 1.2457 mm2, 3.839 m
     - 1.2473 mm2, 3.840 m
   * - power in the decode pass
     - 169.4 mW
     - 169.7 mW
   * - core clock insertion and skew at slow (own check)
     - 2.503 ns, 0.439 ns
     - 2.616 ns, 0.556 ns
   * - clock-pin slew at typical, widest leaf
     - 108.8 ps; 199.7 um
     - 104.1 ps; 199.8 um
   * - ECO rounds, buffers on nets across an SRAM row by the ECO
     - 2; 6
     - 3; 10
