eco1-4: release 1.1
===================

The release run of release 1.1. ``make signoff SIGNOFF_ARGS=--release`` in
a clean clone of commit 7277869, whose build folder held the results of
``eco1-3`` (release 1.0's stages copied from ``route-7``, and ECO 1's
synthesis and extraction of the start, whose recorded inputs were the same
at 7277869). The ECO stage ran again, since it now closes TopMetal1 while
it routes, and so did the finish stage and every sign-off and own check of
both releases. The run took 70 minutes.

The ECO stage found the signal net on TopMetal1 in the start and routed it
again with the rest:

.. code-block:: text

   ECO1: 73 cells added
   ECO1: 0 cells swept
   max displacement           34.9 u
   ECO1: 1 signal nets on TopMetal1: {u_core.bank_address\[5\]}
   ECO1: TopMetal1 closed over the core but for 2 trunk columns
   ECO1: 163 nets to route
   [INFO ANT-0002] Found 0 net violations.
   ECO1: 73 cells added, 163 nets routed again

TopMetal1 carries 1,009 um of wire in 1.1, all of it the trunk's, against
1,588 um in 1.0.

Release 1.0, signed off again at 7277869:

.. code-block:: text

   SIGNOFF PASS laager: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signal_layers: FAIL 1 nets off their layers: u_core.bank_address\[5\] on TopMetal1 (579.6 um)
   open, in signoff/pending: own:laager:signal_layers ...

and every other own check, the gate-level checks and the floorplan rules
passed, as in ``route-7``.

Release 1.1, signed off from the patched copy:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 28 (all): rtl/mbist.sv:68: 'element == 3'd0' stuck at 1, in the logic of u_core.u_mbist.operation_write
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  lvs          24 of 24 items passed
   PASS  goals        18 of 18 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS laager_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   clock_insertion: PASS 2.465 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.506 ns (slow shift, limit 0.6 ns)
   ir_drop_125: PASS 1.270% (VDD 1.270%, VSS 1.270%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.5% of the LEF limit on Metal1 at 915.3 1088.6 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.0%
   signal_layers: PASS 65520 signal nets on Metal1 to Metal5, 6 trunk nets up to TopMetal1
   scan_flush: PASS 16 chains, 10944 registers, every chain shifts its length with no unknown bit
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns
   PASS routing layers: signals on Metal1 to Metal5, 65526 routed nets

``make signoff`` exited with 0. Coverage and mutants at a release count
the design's bench alone: 99.8% of lines, 99.7% of branches, 28 of 30
mutants and 18 of 20 in control. The release's DRC leaves out the kit's
extra rules. A separate run of the full deck on this GDS (``signoff run
--only drc``, not a release) passed them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3648 s
         note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

.. list-table:: Release 1.0 (``route-7``) against release 1.1 (``eco1-4``)
   :header-rows: 1

   * - figure
     - route-7
     - eco1-4
   * - cells
     - 65,430
     - 65,503 (73 added, none removed, resized or moved)
   * - nets routed again
     -
     - 210 counted by sign-off, 2.88 for each added cell
   * - setup, func, slow / typical / fast (ns)
     - +0.128 / +1.767 / +2.403
     - +0.126 / +1.769 / +2.405
   * - hold, func, slow / typical / fast (ns)
     - +0.111 / +0.071 / +0.046
     - +0.111 / +0.071 / +0.046
   * - setup and hold, shift, slow (ns)
     - +13.273 / +0.111
     - +13.273 / +0.111
   * - power at the decode pass
     - 168.0 mW
     - 168.1 mW
   * - wire, of it on TopMetal1
     - 3.790 m, 1,588 um
     - 3.794 m, 1,009 um
   * - clock insertion, skew, clock-pin slew
     - 2.465 ns, 0.506 ns, 121 ps
     - 2.465 ns, 0.506 ns, 121 ps
   * - signal nets off Metal1 to Metal5
     - 1
     - 0
