eco1-3: first release run of 1.0 and 1.1, the record row and a signal on TopMetal1
==================================================================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 8e368dd,
whose build folder held a copy of route-7's (release 1.0's stages had the
same recorded inputs and did not run again). It signed off release 1.0
again and then built ECO 1 from an empty ``build/eco1``: the patched copy,
its synthesis, sign-off's extraction of the start, the ECO stage (6
minutes, no cell swept), the finish stage and the sign-off from the copy.
The whole run took 73 minutes.

Release 1.0 passed again, as in ``route-7``:

.. code-block:: text

   SIGNOFF PASS laager: 30 passed; not applicable: frozen, rebuilt, levels, faults
   utilization: PASS 52.0%
   scan_flush: PASS 16 chains, 10940 registers, every chain shifts its length with no unknown bit

Release 1.1 passed every check but the record:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  lvs          24 of 24 items passed, 1401 s
   PASS  goals        18 of 18 items passed
   FAIL  record       20 of 21 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): decode_lane_cycles
   SIGNOFF FAIL laager_eco1 (not signed off): 29 passed; failed: record
   utilization: PASS 52.0%
   scan_flush: PASS 16 chains, 10944 registers, every chain shifts its length with no unknown bit

The record runs of ``eco1-2`` had left out the goals, so the goal's own
figure had no row; a ``--record`` run with the bench and the goals wrote it.
The floorplan rules, run on the ECO's routed database, failed twice:

.. code-block:: text

   FAIL utilization: 57.9% of 2123388 um2 free, 65503 cells of 1228489 um2, target 52 +/- 3%
   FAIL routing layers: signals on Metal1 to Metal5, 65526 routed nets; the database routes signals up to
        routing level 6; core_clk_core on TopMetal1; u_core.bank_address\[5\] on TopMetal1; clock_trunk_1_net
        on TopMetal1; clock_trunk_0_net on TopMetal1

Both rules were written for the placed database. With ``--placed``, the
rules now read utilization on the placed database that sized the outline
and let the trunk's nets use TopMetal1. That leaves a real finding:
``u_core.bank_address[5]``, a signal, runs 579.6 um on TopMetal1 at x =
430.1 um, next to the trunk's columns at 366.3 and 398.2 um, in the
corridor that the route stage leaves open for the trunk. It is there in
release 1.0 (``route-7``) and was not changed by the ECO. The requirements
keep signals on Metal1 to Metal5, and neither sign-off (whose top layer is
TopMetal1) nor the floorplan rules on the placed database see it. A new own
check, ``signal_layers`` (``scripts/check_signal_layers.py``), reads the
routed layers of every net in the final database:

.. code-block:: text

   signal_layers: FAIL 1 nets off their layers: u_core.bank_address\[5\] on TopMetal1 (579.6 um)

Release 1.0 is frozen, so the row ``own:laager:signal_layers`` in
``signoff/pending`` keeps it open there. ECO 1 moves the net (run
``eco1-4``).
