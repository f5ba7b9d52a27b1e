rel20-3: release run of revision 2.0
====================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit bdd94db,
with an empty build folder and no stage taken from any other folder. Then
``signoff run signoff/laager.toml --only drc -j 6`` without ``--release``, with
its own ``--out``, on the release's GDS, ``make handoff`` and ``make pad-map``
in the same folder. Synthesis to the GDS took 79 minutes at 8 threads
(placement done after 7 minutes, the tree stage after 22, global routing
after 28, detailed routing after 49, the ECO's two rounds after 75), and
sign-off 22 minutes.

Verdict
-------

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS laager: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed with the release bars: lock, design, size, structure,
crossings (13 of 13), placement, equiv, bench (17 of 17), parasitics,
electrical, corners, slack (42 of 42), antenna, macros, grid, exceptions,
clocks (16 of 16), constrained, sdc, coverage, power, routing, ir, gatesim
(24 of 24), mutants, rtl, drc (3 of 3, the kit's extra rules left out of a
release), lvs (24 of 24), goals and record (21 of 21 against
``runs/signoff.csv``, written from ``check20-3``). ``signoff/pending`` holds
no row at bdd94db. ``make signoff`` exited with 0: every own check, both
gate-level checks and every floorplan rule passed (below).

The full DRC deck
-----------------

``signoff run --only drc`` without ``--release`` (the kit's extra rules
included, 6 threads, own ``--out``) passed on this run's GDS in 3,620 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3620 s
   deck: ran 863 KLayout rules, density
   note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)

It read the GDS with sha256 6981c10ea37265e6 (MD5
2a52c0999875611d6d650df2f37556af) and the final database with sha256
0b17f137bd2a076f, the same files as the release's sign-off.

The GDS (MD5 2a52c0999875611d6d650df2f37556af) is not byte-equal to
``check20-3``'s (6ec7a883e6d45e74e41fabdef7dcd260), though the final database
is (MD5 f4c3be65bd4fd0b301527f68b9de2e95 in both) and so are placement, the
tree stage and the routed database before the ECO. Read record by record,
the two files differ in the write dates of every structure and in the order
of 714,901 fill records on Metal1 to Metal5; read as sets of elements per
structure (layer, datatype, points, text, properties), both hold the same
2,782,984 elements. The fill's tiling processor hands its tiles to four
threads and took their pieces in the order they finished. Since 8b64fbc the
fill sorts the pieces by position and writes no dates: two fill runs on this
run's sealed GDS then gave equal files (MD5 3dd2e0181065c719ce8cd0952a05bdb5),
with the same elements as this release's GDS. That change came after bdd94db,
so this release's GDS is as the run above wrote it.

Stage by stage
--------------

``rst_n`` recovery and removal in sign-off's modes (``4_cts_modes.rpt``,
``5_1_grt_modes.rpt``), equal to ``check20-1``'s to the picosecond:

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

Core clock skew at slow, by the own clock check (``scripts/check_clock.py``)
on each stage's database, and by the ECO's trim on sign-off's extraction:

.. code-block:: text

   tree stage (4_cts.odb, placement estimates)       func 0.355 ns, shift 0.768 ns (latest: res_d0[14])
   routed, before the trim (5_3_fillcell.odb, RCX)   func 0.569 ns, shift 0.641 ns (earliest: spare_4_flop_0)
   final, after the trim (6_final.odb, RCX)          func 0.439 ns, shift 0.439 ns
   ECO round 1 on sign-off's extraction: 0.620 ns before the trim, 0.426 after its first pass, 0.416 after its second
   ECO round 2: the trim took it from 0.484 to 0.623 ns and was undone

The tree stage leaves the result registers, which the test clock mux puts on
the core clock in shift, 0.41 ns later than the rest; the ECO's test clock tap
brings them in (latest sink at slow in shift 2.945 ns before it, 2.844 ns
after). At the tree stage the widest leaf is ``clock_leaf_1029``, 199.7 um
across.

The ECO, first round on sign-off's extraction of the routed database:

.. code-block:: text

   ECO before data transition at slow: worst 1.414 ns at _53018_/B1, bound 1.263 ns
   ECO: sg13g2_buf_8 eco_detour_0 .. eco_detour_5 (six nets across an SRAM row)
   ECO: 52 nets over the slew margin but within the data bound held out of repair_design
   ECO after repair_timing func fast: setup 2.443 ns, hold 0.050 ns; data transition 1.243 ns
   ECO: 94 cells new, resized or moved; 183 nets to route again

Sign-off's extraction of that result failed hold at fast on two scan inputs
(-0.023 ns, as in ``check20-1``); this is the ignored error in the make log,
and it starts the second round:

.. code-block:: text

   ECO before func fast: setup 2.444 ns (0.00 ns in all), hold -0.023 ns (-0.04 ns in all)
   [INFO RSZ-0032] Inserted 14 hold buffers.
   ECO: 14 cells new, resized or moved; 34 nets to route again
   Final slack: func   slow        0.395      0.000      0.124      0.000
   Final slack: func   fast        2.444      0.000      0.052      0.000
   Final slack: shift  slow       13.437      0.000      0.124      0.000
   Final slack: shift  fast       16.734      0.000      0.052      0.000
   Final data transition at slow: worst 1.247 ns at place28958/A, bound 1.263 ns

The finish stage's slack equals sign-off's in every mode and corner that it
times.

Own checks, gate checks and floorplan rules
-------------------------------------------

.. code-block:: text

   clock_insertion: PASS 2.503 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.439 ns (slow shift, limit 0.6 ns)
   clock_trunk: PASS 5 trunk nets
   ir_drop_125: PASS 1.287% (VDD 1.281%, VSS 1.287%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 36.1% of the LEF limit on Metal1 at 705.3 1829.5 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.4%
   signal_layers: PASS 67088 signal nets on Metal1 to Metal5, 6 trunk nets up to TopMetal1
   spare registers on ungated core clock leaves: 23, the farthest leaf 118.0 um from spare_7_flop_0
   spare register clock power: 142.3 uW in the 23 registers, 129.8 uW in the 45 clock cells that serve only them (0.272 mW in all, sign-off's power table)
   spare_cells: PASS 23 groups, 368 cells of 4,090 um2, largest register distance 325 um (buf) of 350 um, 23 spare registers on ungated leaves up to 118 um away
   chip_id_ties: PASS 16 tie cells, dont_touch, 7 read-logic inputs high and 9 low for 0x51D2, the farthest 8.6 um from its input
   scan_flush: PASS 16 chains, 10971 registers, every chain shifts its length with no unknown bit (6_final.v, 57 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (13 s)

The floorplan rules (``scripts/check_floorplan.py`` on the placed database)
all passed: utilization 52.4% of the free core, halos of 10 um round the
eight SRAMs, pad counts and sides, SRAM orientations, signal layers, 16
scan chains of 685 to 686 registers with 17 lockup latches and their ends,
the 23 spare registers outside the chains and counted apart, and the
synchronizers' first stages.

Hand-off
--------

``make handoff`` wrote the GDS, LEF abstract, netlists, timing models and
sign-off's parasitics per corner, the SDC of both modes and the pad map to
``build/handoff``, listed with their checksums in ``manifest.txt`` (commit
bdd94db, final database sha256 0b17f137bd2a076f). The pad map written from
this database with ``make pad-map PAD_MAP_RUN=route-7``, so that the text
compares, differs from the committed ``doc/pad_map.rst`` (release 1.0's)
only in the header's database checksum: 2.0 keeps every pad where 1.0 had
it.

The power-grid report (``build/own-checks/power_grid/report.txt``):

.. code-block:: text

   Power at 1.0x: cells 112.29 mW, SRAMs 57.31 mW, core 169.60 mW; pads 40.98 mW, drawn from IOVDD and not from the core grid.
   Analysed at 1.25x: 212.00 mW, 176.7 mA into VDD and out of VSS.
   Sign-off's power (build/signoff/laager, of this database): 169.4 mW in all over 8,662 ns, SRAMs 55.4 mW, pads 41.0 mW
   sign-off IR at 1.0x: 0.42183 % (at most 1.6), 5.06 mV at clock_trim_2_505 (830.85, 2045.15)
   sign-off IR at 1.0x: 0.60008 % (at most 1.6), 7.2 mV at clock_tree_1_84 (1497.08, 1987.98)

Its drop map at 1.25 times power is ``runs/rel20-3_ir.png``. The routed
picture (``runs/laager_routed.png``) is this run's ``laager_chip.png``, equal
byte for byte to ``check20-3``'s.

The register map and integration notes of 2.0 are ``doc/interface.rst``
(section *Register map*) and ``doc/integration.rst``, unchanged by this run.

2.0 against 1.1
---------------

Sign-off's figures of ``rel20-3`` against ``eco1-4`` (release 1.1). Slack in
ns; hold rows are the worst of hold and removal.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``eco1-4``)
     - 2.0 (``rel20-3``)
   * - setup, func, slow / typical / fast
     - +0.126 / +1.769 / +2.405
     - +0.395 / +1.822 / +2.444
   * - hold, func, slow / typical / fast
     - +0.111 / +0.071 / +0.046
     - +0.124 / +0.109 / +0.052
   * - setup, shift, slow / typical / fast
     - +13.273 / +15.625 / +16.660
     - +13.437 / +15.731 / +16.734
   * - hold, shift, slow / typical / fast
     - +0.111 / +0.071 / +0.046
     - +0.124 / +0.109 / +0.052 (removal of ``rst_n`` +0.693 / +0.300 /
       +0.105)
   * - worst setup path, func slow
     - ``result_window.ahead[0]`` to a result buffer entry's clock-gate
       enable, last edge 1.72 ns
     - ``u_acc_lane1.update_odd`` to ``u_bank_b3.sram_write_data[42]``,
       worst edge on the path 0.94 ns
   * - worst data slew at slow, pads aside
     - 1.72 ns
     - 1.247 ns (``place28958/A``), within the flow's bound of 1.263 ns
   * - synthesized cells, logic cells, registers
     - 49,864; 41,147; 10,944
     - 50,244; 41,446; 10,971
   * - placed cells, cell area
     - 65,503; 1,228,489 um2
     - 67,170; 1,245,700 um2
   * - spare cells
     - none
     - 23 groups, 368 cells, 4,090 um2; the 23 registers on ungated core
       leaves up to 118 um away
   * - buffers on nets across an SRAM row
     - 94 ``sg13g2_buf_8`` by the ECO
     - 196 at global routing (13 ``buf_2``, 175 ``buf_4``, 8 ``buf_8``), 6
       ``sg13g2_buf_8`` by the ECO
   * - power in the decode pass, of it the clock
     - 168.1 mW, 19.1 mW
     - 169.4 mW, 19.8 mW (spare registers 0.272 mW)
   * - wire, of it TopMetal1
     - 3.794 m, 1,009 um
     - 3.839 m, 1,010 um (trunk only)
   * - utilization at placement
     - 52.0% (1.0's placement)
     - 52.4% with the spares
   * - core clock insertion and skew at slow (own check)
     - 2.465 ns, 0.506 ns
     - 2.503 ns, 0.439 ns
   * - clock-pin slew at typical, widest leaf
     - 121.0 ps
     - 108.8 ps; 199.7 um
