power-grid: supply current density and the grid with stacks every 30 um
=======================================================================

``route-2`` failed ``supply_em`` with 122.1% of the LEF limit on Metal1 at
(1034.0, 1088.6) um, in a row of the ``acc_lane0`` clock buffers, while
``ir_drop_125`` passed at 1.870%. This run looks at where that figure came
from, changes the grid and adds the power-grid report to
``scripts/check_power_grid.py``.

Cause
-----

The 0.537 mA of the failing segment is not a current of the rail. It sits on
two short pieces of rail (0.26 and 0.67 um) beside a scan flip-flop and a tie
cell that draw under a microwatt, its neighbours on the rail carry 1.4 uA and
0.7 uA, and the stack 11 um away carries 0.2 mA. To see what the solver does
with one load, we gave the lane clock gate of ``dec_lane1`` 0.22 mA and
every other instance nothing (``tests/cases/own_checks/power_grid_one_load.tcl``
on ``route-2``'s placement). The solver put 0.35 mA on that gate's rail,
0.6 mA through the stacks of the rail in all, and 19.7 mV on the pads' supply
pins against 8.8 mV at the gate, which no passive network can do. Its Metal1
currents are therefore not used any more (see *Laager-SLD implementation
plan*, section Power grid).

The rails themselves still fell short. Judged from the cells' own currents,
split between the stacks on either side by distance, the worst rail of
``route-2`` carries 0.19 mA, and its stacks, 60 um apart with ten cuts a
layer, let 0.13 mA more run between neighbours where the mesh above them is
steep. That is 0.32 mA, 121% of the derated limit, on the same VSS rail of
the ``acc_lane0`` clock buffers (at 865.3 um).

Fix
---

``flow/pdn.tcl`` now puts a TopMetal1 strap of each net every 30 um in place
of 60 um, with the same 4 um width, and limits the Metal1 to TopMetal1 stacks
to four cuts a layer. The load that reaches one stack falls, and the stacks'
21 ohm in place of 9 ohm keeps the current between neighbours to about
0.06 mA. The four-cut stacks leave 1.43 um pads on Metal2 to Metal4 instead
of 3.89 um, so the doubled stacks take fewer routing tracks than before.
TopMetal2, the ring, the SRAM straps and the TM2.bR spacing are unchanged (75
TopMetal2 wires, no spacing miss). The VSS straps to the north and south pads
are 16 um wide now, not 30, because the pad straps keep 5 um from the denser
TopMetal1 straps of VDD.

Results
-------

Every figure comes from ``scripts/check_power_grid.py`` at 2 threads, with the
activity of the sustained run's last decode pass (969,430 to 978,102 ns). The
new grid was built on ``route-2``'s databases by a script in the build folder
that removes the grid and runs ``flow/pdn.tcl`` and ``flow/pdn_finish.tcl``
again: on the placed database (``3_place.odb``) and on the database after the
clock tree (``4_cts.odb``), both with parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - database
     - grid
     - core power at 1.25x
     - IR drop VDD / VSS
     - supply_em, worst
   * - ``route-2`` routed (``6_final.odb``)
     - stacks 60 um apart, 10 cuts
     - 241.6 mW
     - 1.870% / 1.866%
     - FAIL, 72.5% on Metal1 at (865.3, 1088.6) um, 0.319 mA
   * - ``route-2`` after the clock tree
     - stacks 30 um apart, 4 cuts
     - 231.4 mW
     - 1.411% / 1.392%
     - PASS, 37.0% of the LEF limit (TopMetal2 ring at the north VSS
       strap, 61.6% of the derated limit)
   * - ``route-2`` placed
     - stacks 30 um apart, 4 cuts
     - 144.7 mW
     - 0.812% / 0.947%
     - FAIL, 93.9% on Metal1 at the two decode-lane clock gates

The database after the clock tree passes both checks. Its worst Metal1 rail
carries 0.138 mA (52% of the derated limit) next to the clock buffers at
(750.3, 865.6) um, and the stacks at most 0.19 mA over four cuts (20%).
Excerpt of its report:

.. code-block:: text

   rail  layer          worst unit              mA     x um     y um  derated of derated  of LEF  from
   VDD   Metal1        0.3135 mA/um          0.138    750.3    865.6      0.6      52.2%   31.3%  rail
   VDD   TopMetal2     4.9150 mA/um         19.660   2173.6   2099.9      9.6      51.2%   30.7%  solver
   VSS   Metal1        0.2852 mA/um          0.125   1275.3   2056.3      0.6      47.5%   28.5%  rail
   VSS   TopMetal2     5.9120 mA/um         59.120    761.5   2324.6      9.6      61.6%   37.0%  solver
   VSS   TopVia2       2.8164 mA per cut     9.388    764.8   2322.1        6      46.9%   28.2%  solver
   ir_drop_125: PASS 1.411% (VDD 1.411%, VSS 1.392%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 37.0% of the LEF limit on TopMetal2 at 761.5 2324.6 um, within the derated 60%

The placed database fails. Before the clock tree each decode lane's clock
gate (``sg13g2_slgcp_1``) drives all 1,214 registers of its lane, so OpenSTA
gives it 0.21 mW, and the two gates stand one above the other on one VSS rail
next to a stack: 0.413 mA reach that stack from one side. After the tree that
power is spread over the lane's buffers. The check is left as it is, so a
placed database fails on these two cells until the tree is built.

.. image:: power-grid-ir.png
   :width: 520
   :alt: IR drop map after the clock tree

The IR drop map of ``route-2`` after the clock tree with the new grid, VDD on
the left and VSS on the right, from no drop (blue) to the 2% limit (red); the
black squares are the supply pads. The drop is highest in the decode lanes of
the north channel.

What is not checked
-------------------

- ``make place LAAGER_WORK=build/h5-flow`` on the checkout stopped in global
  placement (GPL-0305, the placer diverged) after the floorplan had built the
  new grid without an error or a TopMetal2 spacing miss. The placement hooks
  were being changed in the checkout at the time, so the placed figures above
  come from ``route-2``'s placement instead.
- The grid has not been through global or detailed routing. The track
  estimate in the plan says it takes fewer vertical tracks than before.
- The pads' currents in the report are the solver's currents across each
  strap. They do not add up to the rail's current (VDD 310 mA, VSS 128 mA
  against 193 mA after the clock tree), so they show only how the pads share
  the load.
- The solver's figures for the TopMetal layers and the SRAM straps are used
  as they are. Their currents are tens of milliamperes, far above the errors
  seen on Metal1, but they are not checked against Kirchhoff's law either.
- The check's bad input (``tests/cases/own_checks/power_grid_damage.tcl``)
  now also removes the VSS stacks over a 400 um band (1,989 stacks). On the
  database after the clock tree with the new grid the check then fails both
  keys:

  .. code-block:: text

     VSS   Metal1: 1.1079 mA/um (0.487 mA) at 645.3 2011.0 um, 184.7% of the derated limit 0.6 (rail)
     ir_drop_125: FAIL 5.106% (VDD 5.106%, VSS 2.448%) over the limit of 2.0% of 1.2 V
     supply_em: FAIL 588.9% of the LEF limit on TopMetal2 at 2187.6 2115.0 um, over the derated 60%

The grid on the routed chip: route-3
------------------------------------

``make own-checks`` on ``route-3``'s final database (commit 1a7018a), with
the activity of the sustained run's last decode pass. ``runs/power-grid-ir.png``
is this run's IR-drop map, VDD on the left and VSS on the right, from 0 (blue)
to the 24 mV limit (red).

.. code-block:: text

   Workload: the sustained run's last decode pass, 969,430 to 978,102 ns (8,672 ns)
   Power at 1.0x: cells 110.66 mW, SRAMs 57.31 mW, core 167.97 mW
   Analysed at 1.25x: 209.96 mW, 175.0 mA into VDD and out of VSS
   VDD: 15.25 mV, 1.271%, at FILLER_437_816/VDD (758.9, 2022.3 um)
   VSS: 15.35 mV, 1.279%, at FILLER_433_2614/VSS (1620.5, 2011.0 um)
   rail  layer          worst unit              mA     x um     y um  derated of derated  of LEF  from
   VDD   Metal1        0.3299 mA/um          0.145    840.3   1591.4      0.6      55.0%   33.0%  rail
   VDD   TopMetal2     4.4900 mA/um         17.960   2173.6   2099.9      9.6      46.8%   28.1%  solver
   VSS   TopMetal2     5.1710 mA/um         51.710    761.5   2324.6      9.6      53.9%   32.3%  solver
   VSS   TopVia2       2.2392 mA per cut     7.464    764.8   2322.1        6      37.3%   22.4%  solver
   VDD solver's Metal1 figure, not judged: 0.4630 mA/um (0.204 mA) at (465.7, 1432.6 um)
   ir_drop_125: PASS 1.279% (VDD 1.271%, VSS 1.279%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.0% of the LEF limit on Metal1 at 840.3 1591.4 um, within the derated 60%

IR drop keeps 0.72 points of margin against 2%, and the worst current
density is 33.0% of the LEF limit against 60%, on a Metal1 rail. The
solver's own Metal1 figure, which the check does not judge, would be 46.3%
of the LEF limit and pass as well.

The grid on the routed chip: route-7, release 1.0
-------------------------------------------------

``make own-checks`` on ``route-7``'s final database, the release (commit
46db110), gives the figures of the hand-off. ``runs/power-grid-ir.png`` is
now this run's IR-drop map, VDD on the left and VSS on the right, from 0 (blue) to the 24
mV limit (red).

.. code-block:: text

   Workload: the sustained run's last decode pass, 969,430 to 978,102 ns (8,672 ns)
   Power at 1.0x: cells 110.67 mW, SRAMs 57.31 mW, core 167.97 mW; pads 40.96 mW, drawn from IOVDD
   Analysed at 1.25x: 209.97 mW, 175.0 mA into VDD and out of VSS
   VDD: 15.24 mV, 1.270%, at _41781_/VDD (752.4, 2022.0 um)
   VSS: 15.24 mV, 1.270%, at FILLER_419_2561/VSS (1595.5, 1958.0 um)
   rail  layer          worst unit              mA     x um     y um  derated of derated  of LEF  from
   VDD   Metal1        0.3245 mA/um          0.143   1020.3   1591.4      0.6      54.1%   32.5%  rail
   VDD   TopMetal2     4.4900 mA/um         17.960   2173.6   2099.9      9.6      46.8%   28.1%  solver
   VSS   Metal1        0.3346 mA/um          0.147    915.3   1088.6      0.6      55.8%   33.5%  rail
   VSS   TopMetal2     5.1740 mA/um         51.740    761.5   2324.6      9.6      53.9%   32.3%  solver
   VSS   TopVia2       2.2404 mA per cut     7.468    764.8   2322.1        6      37.3%   22.4%  solver
   ir_drop_125: PASS 1.270% (VDD 1.270%, VSS 1.270%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 33.5% of the LEF limit on Metal1 at 915.3 1088.6 um, within the derated 60%

The ten core supply pads, with the current that the solver puts through
each pad's strap:

.. list-table::
   :header-rows: 1

   * - rail
     - pad
     - edge
     - x, y (um)
     - mA
   * - VDD
     - ``pad_vdd_east``
     - east
     - 2209.2, 2115.0
     - 13.0
   * - VDD
     - ``pad_vdd_north``
     - north
     - 1970.0, 2379.2
     - 63.7
   * - VDD
     - ``pad_vdd_south_0``
     - south
     - 1074.0, 300.8
     - 79.3
   * - VDD
     - ``pad_vdd_south_1``
     - south
     - 2006.0, 300.8
     - 69.6
   * - VDD
     - ``pad_vdd_west``
     - west
     - 300.8, 1353.0
     - 55.7
   * - VSS
     - ``pad_vss_east``
     - east
     - 2200.0, 986.2
     - 51.5
   * - VSS
     - ``pad_vss_north``
     - north
     - 765.3, 2370.0
     - 8.3
   * - VSS
     - ``pad_vss_south_0``
     - south
     - 1155.3, 310.0
     - 1.4
   * - VSS
     - ``pad_vss_south_1``
     - south
     - 2115.3, 310.0
     - 2.7
   * - VSS
     - ``pad_vss_west``
     - west
     - 310.0, 750.4
     - 45.9

The pad currents are sums over the solver's resistors that cross each
strap, and they do not add up to the rail's 175 mA (281 mA on VDD, 110 mA
on VSS), so they show how the pads share the load and are not judged. IR
drop keeps 0.73 points of margin against 2%, and the worst current density
is 33.5% of the LEF limit against 60%. Route-6's database, which differs in
four antenna diodes, gave the same figures but 33.7% on that rail.

Revision 2.0
------------

The grid is unchanged in 2.0. ``scripts/check_power_grid.py`` on ``rel20-2``'s
final database, at 1.25 times its decode-pass power (170.2 mW from sign-off's
``power`` check, against 168.0 mW in 1.0):

.. code-block:: text

   VSS: worst drop 15.40 mV, 1.284% of 1.2 V, at u_core.g_two_lanes.u_dec_lane1.u_cordic_b.y\[0\]\[60\]$_DFF_P__2247/VSS at 1466.4 1988.1 um
   VSS Metal1: 0.3617 mA/um (0.159 mA) at 705.3 1829.5 um, 60.3% of the derated limit 0.6 (rail)
   VSS TopMetal2: 5.2530 mA/um (52.530 mA) at 761.5 2324.6 um, 54.7% of the derated limit 9.6 (solver)
   ir_drop_125: PASS 1.299% (VDD 1.299%, VSS 1.284%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 36.2% of the LEF limit on Metal1 at 705.3 1829.5 um, within the derated 60%

Both rails drop 0.03 points more than in 1.0 (1.270%), and the worst rail
current rises from 33.5% to 36.2% of the LEF limit, with the 2% more cell
area and the 1.6 mW more clock power of 2.0.
