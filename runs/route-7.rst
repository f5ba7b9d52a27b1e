route-7: release 1.0, the ECO with its antenna rounds run out
=============================================================

The release run. ``make finish`` and then ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit 62e9e55, whose build
folder held a copy of route-6's; after the finish stage the clone moved to
commit 46db110, whose changes are documents and ``runs/signoff.csv``
(route-6's figures, which the release run compares with). Synthesis to
detailed routing had the same recorded inputs as in route-6 and did not run
again; route-6 had in turn taken synthesis to the tree stage over from
route-4, which began from an empty build folder, so every stage's recorded
inputs in the release are the files of 46db110. The tree is route-4's, and
its latency table is in ``route-6.rst``. The ECO ran again, since its antenna repair changed (62e9e55), and
then the finish stage and sign-off.

The ECO repeated route-6's to the diode (one clock leaf and one test clock
tap enlarged, 94 detour buffers, 404 nets routed again), and its antenna
repair went on past route-6's third round:

.. code-block:: text

   [INFO ANT-0002] Found 25 net violations.
   [INFO GRT-0015] Inserted 76 diodes.
   [INFO ANT-0002] Found 6 net violations.
   [INFO GRT-0015] Inserted 9 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.
   ECO: 404 nets routed again, 1957 s from the first repair to the fill

Results
-------

Sign-off, ``signoff run --release``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  placement    3 of 3 items passed, 122 s
   PASS  crossings    13 of 13 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  bench        17 of 17 items passed, 151 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 158 s
   PASS  corners      12 of 12 items passed, 166 s
   PASS  slack        42 of 42 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  grid         11 of 11 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 392 s
   PASS  exceptions   3 of 3 items passed, 392 s
   PASS  constrained  19 of 19 items passed, 393 s
   PASS  sdc          24 of 24 items passed, 394 s
   PASS  macros       7 of 7 items passed, 441 s
   PASS  power        5 of 5 items passed, 518 s
   PASS  routing      6 of 6 items passed, 550 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  rtl          6 of 6 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  lvs          24 of 24 items passed, 1400 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS laager: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is met by 0.128 ns at slow and hold by 0.046 ns at fast, the worst
clock-pin slew at typical is 121.0 ps, no antenna rule is broken, and the
record check finds every figure within 2% of route-6's. The chip has 65,430
cells of 1,227,498 um2, draws 168.0 mW in the decode pass and has 3.79 m of
wire, 1,589 um of it the trunk's TopMetal1.

The DRC of a release leaves out the kit's extra rules (``note: the kit's
extra rules were not run: this is a release of over 10,000 cells``). They
ran, and passed, in route-4 and route-5, whose layouts differ from this one
in the ECO's changes.

``make signoff`` then ran the project's own checks, the gate-level checks
and the floorplan rules, and exited with 0:

.. code-block:: text

   clock_insertion: PASS 2.465 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.506 ns (slow shift, limit 0.6 ns)
   clock_trunk: PASS 5 trunk nets
   ir_drop_125: PASS 1.270% (VDD 1.270%, VSS 1.270%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.5% of the LEF limit on Metal1 at 915.3 1088.6 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.0%
   scan_flush: PASS 16 chains, 10940 registers, every chain shifts its length with no unknown bit (6_final.v, 72 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (10 s)

The three exit criteria of the specification, read from this run:

* chip-level sign-off passes on the final GDS with seal ring and fill:
  ``SIGNOFF PASS``, DRC 3 of 3 (the kit's extra rules aside, as above) and
  LVS 24 of 24;
* the power-grid report of the final routed database, at 1.25 times the
  decode-pass power: IR drop 1.270% on each rail against 2%, and the worst
  current density 33.5% of the LEF limit against 60%
  (``runs/power-grid.rst``);
* the clock report: insertion 2.465 ns and skew 0.506 ns at slow in both
  modes, and the trunk on its wide rule on TopMetal1 and Metal5 (below).

Clock report
------------

From ``scripts/check_clock.py`` on the final database. Arrivals are from the
``core_clk`` pad pin, with the SDC's derates on extracted parasitics.

.. code-block:: text

   corner   mode    sinks  SRAM  earliest    latest    skew   latest sink
   slow     func    10210    16     1.959     2.465   0.506   u_core.u_bank_b2.sram_write_data[5]$_DFF_P_/CLK
   slow     shift   10973    16     1.959     2.465   0.506   u_core.u_bank_b2.sram_write_data[5]$_DFF_P_/CLK
   typical  func    10210    16     1.293     1.643   0.350
   typical  shift   10973    16     1.293     1.643   0.350
   fast     func    10210    16     0.911     1.198   0.287
   fast     shift   10973    16     0.911     1.198   0.287

   clock     corner    sinks  earliest    latest    skew
   pix_clk   slow        550     1.884     2.253   0.369
   ring_clk  slow        213     1.114     1.272   0.158

   res_clk   corner    pad input  pad pin  registers  earliest    latest    lead
             slow          1.182    4.771         37     1.892     2.201   0.709

The trunk's nets carry the ``clock_trunk`` rule, 3.28 um width and spacing
on TopMetal1 and 0.40 um width and 0.42 um spacing on Metal2 to Metal5, and
run on TopMetal1 up the west side and on Metal5 along the central band, with
lower layers only within 10 um of their pins (``clock_trunk_1_net``:
615.7 um of TopMetal1, 11.6 um of Metal5, nothing below).

Hand-off
--------

``make handoff`` in the same clone wrote the views of this database into
``build/handoff`` (GDS, LEF abstract, Liberty at three corners, netlists
with and without supply pins, SPEF per corner from sign-off's extraction,
SDC per mode, pad map), listed with their checksums in ``manifest.txt``:

.. code-block:: text

   laager_chip hand-off views, made at commit 46db110
   f726f440f95a573846fe0c3cfee02a0f635a8323d722bd3b7f903ac3272f4e33  build/laager/results/ihp-sg13g2/laager/base/6_final.odb
   fae81d0fdccb6087916ae36cebe49eb859f0b6f51e37315f5113fff54e29e4f8  laager_chip.gds

Full DRC deck, later
--------------------

The release's DRC leaves out the kit's extra rules. A separate run of the
full deck, ``signoff run signoff/laager.toml --only drc`` (not a release),
on this run's GDS (the same file, checked by its MD5 sum, in the build
folder of ``eco1-4`` at commit 70c7d01) passed them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3677 s
         note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
