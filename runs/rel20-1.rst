rel20-1: revision 2.0's first release run, stopped at the ECO's extraction
=========================================================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 2e7400b
with an empty build folder. Synthesis to detailed routing ran through in
59 minutes (tree stage 772 s, global routing 252 s, detailed routing
1,326 s), with the figures of ``dev-1`` to global routing, no router
violation and 1,009 um of TopMetal1, all of it the clock trunk's.

The ECO stage begins with sign-off's extraction of the routed database, and
that failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 53 s
           fail slow_1p08V_125C: 166 of 67389 loaded nets have no or partial parasitics (unrouted or open?): detour32554, detour32557, detour32558, detour32560, detour32562 and 161 more

Cause
-----

The detour buffers of the global-route hook were made by ``insert_buffer``
with ``-buffer_name detour -net_name detour``, and both names come from one
counter, so the net ``detour32554`` and the buffer ``detour32554`` stood side
by side. Every such net was routed, but in sign-off's SPEF a node of the net
(``detour32554:10``) reads as a pin of the buffer, and OpenSTA dropped it:

.. code-block:: text

   [WARNING STA-1652] .../parasitics/slow_1p08V_125C.spef line 565408, pin detour32554:10 not found.

``dev-1`` stopped at global routing, so it could not show this.

Fix
---

The buffers and their nets now have names of their own, ``detour_buffer``
and ``detour_net`` (e270eb4). The release run ``rel20-2`` starts again from
an empty build folder at that commit.

The same extraction also reported hold and removal misses before the ECO,
which is what the ECO is for (hold -0.009 ns at slow on an SRAM data input,
removal -0.280 ns in shift on ``rst_n``). Setup stood at +0.457 ns before the
ECO, but with 166 nets lacking parasitics that figure is not a measure.
