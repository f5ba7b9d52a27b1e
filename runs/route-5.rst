route-5: the ECO again on route-4's routed database, with buffers on the detours
================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 6aa6efd,
whose build folder held a copy of route-4's. Synthesis to detailed routing
had the same recorded inputs as in route-4 and did not run again, so the
ECO stage ran on route-4's routed database, then the finish stage and
sign-off. The run checks one change: the ECO puts an ``sg13g2_buf_8`` at the
driver of every net that sign-off's extraction shows over a slew or
capacitance limit, ahead of ``repair_design``.

The ECO buffered 14 nets and routed 290 nets again. Its own figures after
repair were +0.165 ns setup and +0.054 ns hold.

Results
-------

Sign-off: slack 42 of 42 and clocks 16 of 16 pass, and every slew limit is
met, but two capacitance pins are over:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_acc_lane0.capture_pixel[8]$_DFF_P_/Q 311.4 fF (at most 300),
        fanout30661/X 303.4 fF (at most 300)

``fanout30661`` had been under the limit before the ECO in its extraction
and ``capture_pixel[8]`` was not near it in the ECO's report, so the ECO's
rerouting of other nets moved both over by a few percent. The fix
(653408f) has the ECO take nets over 90% of the capacitance and slew
limits, through design-wide limits set for the search alone, and leave
nets that an ``sg13g2_buf_4`` or larger already drives.

The rest
--------

Sign-off ended ``SIGNOFF FAIL laager (not signed off): 28 passed; failed:
electrical``. DRC (3 of 3, in 4,469 s), LVS (24 of 24) and gatesim (24 of
24) pass. The own checks repeat route-4's tree and trunk, since the test
clock tap step (6111fa7) and the trunk's new guides (a4b6d82) came after
6aa6efd:

.. code-block:: text

   clock_insertion: PASS 2.588 ns (slow shift, limit 3.5 ns)
   clock_skew: FAIL 0.625 ns over the limit (slow shift, limit 0.6 ns)
   clock_trunk: FAIL 5 trunk nets clock_trunk_0_net runs 74 um on Metal4 away from its ends, with 4 vias there
   ir_drop_125: PASS 1.270% (VDD 1.269%, VSS 1.270%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.9% of the LEF limit on Metal1 at 915.3 1088.6 um, within the derated 60%
   scan_flush: PASS 16 chains, 10940 registers, every chain shifts its length with no unknown bit (6_final.v, 59 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (11 s)

Both clock fixes are in ``route-6``.
