eco1-2: ECO 1 with the trunk routed again whole
===============================================

The ECO stage again, now with every net that has a non-default rule (the
clock trunk's double-width nets) among the nets to route. Everything else
was as in ``eco1-1``: 73 cells added by name, every start cell locked, the
same placements and scan positions. It took 6.5 minutes on 8 threads, 2.5
of them in detailed routing:

.. code-block:: text

   ECO1: 73 cells added
   max displacement           34.9 u
   ECO1: 162 nets to route
   [INFO ANT-0002] Found 0 net violations.
   ECO1: u_core.u_regs.fusion_reject$_DFFE_PN0P_ follows u_core.u_regs.command[0]$_DFFE_PN0P_ in scan chain 0
   ECO1: u_core.u_regs.cfg_fusion_reject$_DFFE_PN0P_ follows u_core.u_regs.status_snapshot[26]$_DFFE_PN0P_ in scan chain 3
   ECO1: u_core.g_two_lanes.u_dec_lane0.lane_fusion_reject$_DFFE_PN0P_ follows u_core.g_two_lanes.u_dec_lane0.lane_agree_tolerance[0]$_DFFE_PN0P_ in scan chain 3
   ECO1: u_core.u_frame_seq.fusion_reject$_DFFE_PN0P_ follows u_core.u_frame_seq.agree_tolerance[0]$_DFFE_PN0P_ in scan chain 3

The ring-side register follows ``command[0]`` inside chain 0's
``ring_clk`` run, and the three core copies sit in chain 3's ``core_clk``
run, so no lockup latch was added. Chain 0 is 684 registers long and chain
3 is 687.

Sign-off from the patched copy, every check but DRC and the function group
(``signoff run signoff/laager_eco1.toml --only ... --record``), then the
function group alone (``make eco1-function``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 4 changes
   PASS  routing      6 of 6 items passed
   PASS  lvs          24 of 24 items passed
   ERROR goals        17 of 18 items passed
         error decode_lane_cycles: this run measured no figure bench_decode_cycles
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
         note: lines: 99.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed
         note: all: 90.0% by the design's own bench alone, which is what binds at a release

The goal that failed needs the bench's figures, which that run left out;
the 17 ECO and slack goals passed. The project's own checks on the ECO's
database, and the gate-level checks:

.. code-block:: text

   clock_insertion: PASS 2.465 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.506 ns (slow shift, limit 0.6 ns)
   ir_drop_125: PASS 1.270% (VDD 1.270%, VSS 1.270%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.5% of the LEF limit on Metal1 at 915.3 1088.6 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: FAIL 57.9% does not round to the 52% rule
   scan_flush: PASS 16 chains, 10944 registers, every chain shifts its length with no unknown bit
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns

The utilization check was given the ECO's routed database, whose cell area
includes the tree, the repair buffers and the ECO's cells. The 52% rule
sizes the outline from the placed cells, before the tree, and the ECO keeps
that outline (``[frozen]`` outline), so the check reads release 1.0's
placed database from then on (``eco/eco1.mk``).

.. list-table:: Release 1.0 (``route-7``) against the ECO
   :header-rows: 1

   * - figure
     - route-7
     - eco1-2
   * - cells
     - 65,430
     - 65,503 (73 added, none removed, resized or moved)
   * - nets routed again
     -
     - 208 counted by sign-off (162 by the stage)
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
     - 168.0 mW
   * - wire
     - 3.790 m
     - 3.794 m
   * - clock insertion, skew, clock-pin slew
     - 2.465 ns, 0.506 ns, 121 ps
     - 2.465 ns, 0.506 ns, 121 ps

DRC was left out of that run. A separate run of the full deck on this GDS,
the kit's extra rules included (``signoff run --only drc``, not a
release), passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3216 s
         note: not counted: 967 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
