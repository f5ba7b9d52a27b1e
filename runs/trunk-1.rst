trunk-1: the core clock trunk's vertical runs kept on TopMetal1
===============================================================

The trunk check of ``route-3`` failed on 74 um of Metal4 on
``clock_trunk_0_net`` and 24 um on ``clock_trunk_1_net``. This run traces those
pieces through route-3's databases, finds their cause in the trunk's guides,
and changes ``flow/trunk_guides.tcl``. The fix was tested by routing the trunk
nets again on a copy of route-3's ECO database, not in a whole flow.

Where the Metal4 appears
------------------------

We read the trunk nets' wires by layer from each of route-3's databases with
the trunk part of ``scripts/check_clock.py``. "Away" is wire on Metal1 to
Metal4 outside the 10 um zones round the net's own pins, which the check
fails.

.. list-table::
   :header-rows: 1

   * - database
     - ``clock_trunk_0_net``, um
     - ``clock_trunk_1_net``, um
     - check
   * - ``5_2_route``, ``5_3_fillcell``
     - TopMetal1 328.4, Metal4 12.7, away 5.5
     - TopMetal1 605.6, Metal4 10.1, away 0
     - fails, 5 um of Metal4 on ``clock_trunk_0_net``
   * - ``5_4_eco``, ``6_final``
     - TopMetal1 260.4, Metal4 80.8, away 73.5
     - TopMetal1 581.3, Metal4 34.4, away 24.4
     - fails, 74 and 24 um

The pieces first appear in the ECO stage, which routes the trunk nets again
whole. They are not between ``clock_trunk_0`` and the ``pix_clk`` tap, as the
route-3 record puts it: in every stage the tap ``clock_tap_42455`` joins the
driver's pin by 2.9 um of Metal2 inside the driver's zone. They lie along the
vertical run, where the TopMetal1 wire at x = 398.18 um steps down to Metal4
and back: from y = 390.2 to 407.8, 640.9 to 664.0 and 691.3 to 724.1 um on
``clock_trunk_0_net``, and from 1095.4 to 1119.7 um on ``clock_trunk_1_net``.

Cause
-----

The old script put each vertical run's TopMetal1 guide round the driver, at x
= 381.6 to 396.0 um for both nets. A VDD strap of the grid (TopMetal1, x =
388.28 to 392.28 um) runs through the middle of that guide, and straps lie
every 15 um. The trunk's rule is 3.28 um wide with 3.28 um spacing, so only
one track between two straps can carry it: x = 382.22 um west of that strap
and x = 398.18 um east of it, outside the guide.

Track assignment spaces the trunk by the layer's default 1.64 um. We cut a
reroute with the old guides after the first iteration of the router
(``-droute_end_iter 0``), and it had placed both runs at x = 395.90 um,
1.98 um from the VDD strap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 120.
   Viol/Layer      Metal2 Metal3 To..l1
   Metal Spacing       10      1    104
   violation type: Metal Spacing
           srcs: net:VDD net:clock_trunk_1_net
           bbox = (392.2800, 752.3600) - (394.2600, 755.6400) on Layer TopMetal1

Route-3's route and ECO logs show the same 104 TopMetal1 spacing violations
after their first iteration. The router's repairs then moved the runs to x =
398.18 um, off their guide. In the route stage the run came out as one piece.
In the ECO the first iteration ended with 3,495 violations over all the
rerouted nets, and some of the repairs laid their piece of the run on Metal4.

Fix
---

A vertical run now goes in a column of the global router's grid (7.2 um)
where every TopMetal1 track on which a wire of the trunk's width keeps the
default spacing also keeps the wide spacing. Between two straps 15 um apart
no column qualifies. The script therefore finds two columns: x = 360.0 to
367.2 um, in the 18 um gap between the core ring and the first VSS strap, and
x = 396.0 to 403.2 um, where only 398.18 um is possible. Consecutive nets take
different columns, so that both runs can end in the row of the buffer between
them. ``core_clk_core`` and ``clock_trunk_1_net`` run at x = 398.18 um and
``clock_trunk_0_net`` at x = 366.26 um.

Metal5 joins the run to each end pin's stack in the grid row of the pin's
edge that faces the run (for the pad, its core side). Metal1 to Metal4 are
guided only in the pin's own grid cells, so the stacks stay inside the
check's zones. The horizontal nets (``clock_trunk_2_net``,
``clock_trunk_3_net``) keep route-3's guide shapes. The tap stays a load of
``clock_trunk_0_net``, joined to the driver's stack on Metal2 to Metal5. The
script stops with FLW-204 if no column qualifies.

Test
----

Copies of route-3's ``5_4_eco.odb`` went into ``build/h8-trunk-old`` and
``build/h8-trunk-new``. A script run by the ORFS ``run`` target at 4 threads
did what ``flow/eco.tcl`` does for the trunk: ``global_route
-start_incremental``, ``odb::dbWire_destroy`` on the six nets with the
``clock_trunk`` rule, ``global_route -end_incremental``, the guide script, the
routing layers, and ``detailed_route`` with ``-or_seed 1``. With the old
script and route-3's ``flow/routing_layers.tcl`` (1a7018a) the reroute gave
exactly route-3's Metal4 pieces, at the same coordinates, so the reroute
reproduces the ECO's trunk routing.

.. list-table::
   :header-rows: 1

   * - figure
     - old guides
     - new guides
   * - router violations after each iteration
     - 120 (104 on TopMetal1), 4, 0
     - 20 (none on TopMetal1), 4, 0
   * - TopMetal1 of ``core_clk_core``, ``clock_trunk_0_net``, ``clock_trunk_1_net``
     - 60.1, 260.4, 581.3 um
     - 60.1, 333.5, 615.7 um
   * - Metal5 of the same nets
     - 15.8, 2.9, 16.8 um
     - 20.7, 48.9, 11.6 um
   * - Metal1 to Metal4 away from the pins
     - 0, 73.5, 24.4 um
     - 0, 0, 0 um
   * - ``clock_trunk``
     - FAIL, 74 and 24 um of Metal4
     - PASS
   * - insertion at slow, shift
     - 2.592 ns
     - 2.594 ns
   * - skew at slow, function and shift
     - 0.602 ns, 0.636 ns
     - 0.602 ns, 0.645 ns

The clock figures come from the whole of ``scripts/check_clock.py -j 4`` on
each rerouted database. The check still fails on route-3's ``6_final.odb``
(``clock_trunk: FAIL 5 trunk nets clock_trunk_0_net runs 74 um on Metal4 away
from its ends, with 4 vias there; clock_trunk_1_net runs 24 um on Metal4 away
from its ends, with 2 vias there``), with insertion 2.592 ns and skew 0.634 ns
as in the route-3 record.

The common path got 7 ps faster. The latest sink in shift mode is a
``pix_rx`` register that takes ``core_clk`` through the tap and the pixel
clock mux, and it arrives 2 ps later, so the shift-mode skew grows by 9 ps.
The skew check failed before and still fails.

With the current ``flow/routing_layers.tcl`` (944d566) in place of route-3's,
the trunk routed to the same lengths and passes the trunk check. The router
did not converge there: we cut it after six iterations, and it still had 187
violations (174 TopMetal1 shorts). Every one of them is on a signal net that
route-3 had laid on TopMetal1 and that now lies under the new blockage, and
none is on a trunk net.

Open points
-----------

* The fix has not run through the whole flow (global routing, routing, ECO).
  A clean route with the current TopMetal1 blockage still has to come from
  such a run.
* The column rule rests on what the router did in these runs. Track
  assignment spaced the trunk by the default rule and took the track nearest
  the pins among those that keep it.
* The horizontal runs are unchanged. In a trial with pin-sized stack guides
  on those nets too, ``clock_trunk_3_net`` took three Metal4 jogs (18 um away
  from its pins) along its Metal5 run. The strap vias cross Metal5 every
  3.78 um, so no Metal5 row is free of the same hazard, and an ECO can still
  meet it.
* ``clock_trunk_0_net`` now runs at the core's west edge (x = 366.26 um,
  where the core starts at 365.28 um), between the core ring and the first
  strap. Neither these runs nor route-3's (x = 398.18 um) lie over the SRAMs,
  which start at x = 420.48 um, although the plan's Clocking section places
  the vertical run over the SRAM rows.
