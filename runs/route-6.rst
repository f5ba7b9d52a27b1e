route-6: the trunk's new guides, the detour buffers and the test clock taps
==========================================================================

``make signoff`` in a clean clone of commit 653408f, whose build folder held
a copy of route-4's. Synthesis, floorplan, placement and the tree stage had
the same recorded inputs as in route-4 and did not run again; the trunk's
guides (a4b6d82) changed the inputs of global routing, so global routing,
detailed routing, the ECO and the finish stage ran again. They took 5.9,
36.6, 27 and 4 minutes at 8 threads.

The ECO
-------

.. code-block:: text

   ECO before slow: setup -1.104 ns (-12.16 ns in all), hold -0.059 ns (-0.15 ns in all)
   ECO: clock_leaf_1277 from sg13g2_buf_4, 0.267 ns at slow at its clock pins
   ECO: latest core clock sink at slow 2.842 ns in function, 2.958 ns in shift
   ECO: test clock tap clock_tap_42455 from sg13g2_buf_4
   ECO: latest core clock sink at slow 2.844 ns in function, 2.844 ns in shift
   ECO after the detour buffers slow: setup -0.537 ns (-6.83 ns in all), hold -0.059 ns (-0.15 ns in all)
   ECO after repair_timing slow: setup -0.259 ns (-0.26 ns in all), hold 0.073 ns (0.00 ns in all)
   ECO after repair_timing fast: setup 2.404 ns (0.00 ns in all), hold 0.053 ns (0.00 ns in all)
   ECO: 169 cells new, resized or moved; 404 nets to route again

The ECO's figures are on the flow's constraints, with ``test_mode`` free,
and on placement estimates for the nets it changed. The search for nets near
their capacitance or slew limit put an ``sg13g2_buf_8`` at 94 drivers.
Sign-off's extraction before the ECO gave -0.645 ns of function setup (18
endpoints) and -0.072 ns of hold at fast (7 SRAM data pins).

Antenna repair after the ECO's routing took three rounds (76, 9 and 2
diodes) and stopped there with one net over the ratio, which the stage did
not treat as an error.

Results
-------

Sign-off on the final database, first ``signoff run --record`` over every
check but DRC, LVS and the simulations, to write ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: u_core.u_bank_a0.bist_select_pin on Metal3 at place28501/A
        (ratio 254.93, at most 200.00)
   SIGNOFF FAIL laager (not signed off): 20 passed; failed: antenna

The recorded figures (``runs/signoff.csv``) are setup +0.128 ns, hold
+0.046 ns, 1,227,480 um2 of cells, 168.0 mW and 3.79 m of wire.

Then the release run, ``make signoff SIGNOFF_ARGS=--release`` in the same
clone at commit e762941, whose changes since 653408f are documents, the
pending list and that record. A first attempt with ``--record --release``
stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). The release run:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 100 s
   PASS  gatesim      24 of 24 items passed, 1007 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 1426 s
   PASS  lvs          24 of 24 items passed, 1628 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL laager (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

Every check but the antenna check passes. The DRC of a release leaves out
the kit's extra rules (``note: the kit's extra rules were not run: this is
a release of over 10,000 cells``), which is why it took 24 minutes against
75 in route-4 and route-5; the 967 pad-edge markers inside the I/O cells
are not counted, as in every run.

The project's own checks on the final database:

.. code-block:: text

   clock_insertion: PASS 2.465 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.506 ns (slow shift, limit 0.6 ns)
   clock_trunk: PASS 5 trunk nets
   ir_drop_125: PASS 1.270% (VDD 1.270%, VSS 1.270%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.7% of the LEF limit on Metal1 at 915.3 1088.6 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.0%
   scan_flush: PASS 16 chains, 10940 registers, every chain shifts its length with no unknown bit (6_final.v, 81 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (13 s)

The floorplan and scan chain rules pass. ``make signoff`` exited with 2, on
the antenna check alone.

Clock report
------------

From ``scripts/check_clock.py`` on the final database:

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
   ring_clk  slow        213     1.114     1.270   0.156

   res_clk   corner    pad input  pad pin  registers  earliest    latest    lead
             slow          1.182    4.771         37     1.891     2.201   0.709

The SRAM clock pins lie between 2.06 and 2.37 ns at slow. The trunk's
nets carry the ``clock_trunk`` rule (3.28 um width and spacing on
TopMetal1, 0.40 um width and 0.42 um spacing on Metal2 to Metal5), and the
check finds no wire on Metal1 to Metal4 outside the 10 um round the trunk's
pins (on ``clock_trunk_0_net``: 333.5 um of TopMetal1, 48.9 um of Metal5,
5.9 um of Metal4 at the pins).

Core clock stages at slow in function mode, on sign-off's slow extraction
of the ECO's database (``scripts/clock_levels.tcl``, no derates):

.. code-block:: text

   stage                       cells earliest   latest
   input pad                       1    0.139    0.139
   trunk end, spine centre         1    0.874    0.874
   distribution level 3            3    1.075    1.140
   distribution level 2           22    1.312    1.605
   distribution level 1          176    1.546    2.006
   node: clock gate             1376    1.805    2.363
   node: buffer                   76    1.871    2.313
   leaf buffer                  2189    2.020    2.555
   sinks                       10210    2.024    2.557

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-4``
     - ``route-6``
   * - setup and hold in sign-off
     - met
     - met, +0.128 and +0.046 ns
   * - slew and capacitance pins at slow
     - 8 and 5
     - none
   * - antenna
     - met
     - one net at 254.9 against 200
   * - core clock skew at slow, function and shift
     - 0.502 and 0.619 ns
     - 0.506 and 0.506 ns
   * - core clock insertion at slow
     - 2.580 ns
     - 2.465 ns
   * - trunk off TopMetal1 and Metal5
     - 74 um of Metal4
     - none
   * - IR drop at 1.25 times power, supply current density
     - 1.269%, 34.1%
     - 1.270%, 33.7%

Fix that followed
-----------------

The ECO's antenna repair goes on for up to six rounds, and the stage stops
with FLW-193 on a net that is still over the ratio (62e9e55), in
``route-7``.
