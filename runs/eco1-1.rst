eco1-1: ECO 1 on release 1.0, the trunk cut open
================================================

The first run of the ECO stage (``eco/eco1.tcl``) on release 1.0's final
database (run ``route-7``), with the 1.1 RTL of ``eco/eco1.patch``
synthesized with 1.0's settings. The stage added 73 cells by name, placed
them with every start cell locked, and routed the 156 nets whose pins had
changed:

.. code-block:: text

   ECO1 before slow: setup -0.215 ns, hold 0.111 ns
   ECO1 before fast: setup 2.403 ns, hold 0.046 ns
   ECO1: 73 cells added
   max displacement           34.9 u
   ECO1 placed slow: setup -0.215 ns, hold 0.111 ns
   ECO1: 156 nets to route
   [INFO ANT-0002] Found 0 net violations.
   ECO1: u_core.u_regs.fusion_reject$_DFFE_PN0P_ follows u_core.u_regs.command[0]$_DFFE_PN0P_ in scan chain 0
   ECO1: u_core.u_regs.cfg_fusion_reject$_DFFE_PN0P_ follows u_core.u_regs.status_snapshot[26]$_DFFE_PN0P_ in scan chain 3

The stage's own setup figure (-0.215 ns) is on the flow's constraints with
``test_mode`` free, as in release 1.0's ECO; it did not move.

Sign-off of the result, without the function checks and DRC, found the
clock trunk open:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 3 of 65526 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_4_net, clock_trunk_3_net, clock_trunk_0_net
   FAIL  routing      4 of 10 items passed
         fail opens: 3 of 65596 signal nets open: clock_trunk_0_net (clock_trunk_1/A on Metal1 at 395.810 724.075 um does not reach clock_tap_42455/A), ...
         fail rules/Min_Width/TopMetal1: 2 in build/signoff-a/routing/violations.txt: clock_trunk_0_net at 366.260 384.300 um, ...
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 4 changes
   PASS  slack        42 of 42 items passed

The router, which never touched the trunk's nets, cut three of them open
while it mended wires beside them: the same thing that release 1.0's own
ECO met in ``route-2`` and answered by routing the trunk's double-width
nets again whole. The fix does the same here: every net with a non-default
rule joins the nets to route (run ``eco1-2``).

``equiv`` passed on this first run, so the patch by name is the 1.1 RTL
register for register. The scan flush and the four-state reset check
passed on its netlists (16 chains, 10,944 registers). The run was stopped
before LVS, the goals and the record, since the layout had to change.
