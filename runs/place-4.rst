place-4: units against the SRAM rows, and lockup latch placement
=================================================================

In ``route-2`` 21 slew and 21 capacitance misses came from nets whose pins
were placed on both sides of an SRAM row, and the worst clock-pin slew
(444.6 ps) was at a scan lockup latch placed far from the register whose
clock it shares. This run measures where the placer puts each unit, tries to
hold the units to the sides of the SRAM rows that the plan gives them, and
places the lockup latches at their registers. All runs are in
``build/h4-flow`` at 8 threads, against ``route-2``'s placed database.

The figures come from ``scripts/unit_placement.tcl``, which gives every core
cell a unit (registers and clock gates by name, other gates by the unit that
most of their neighbours on small nets have), and counts the signal nets
with a pin below and a pin above one SRAM row. Such a net has a detour
unless its span includes a gap (the spine or the 45 um beside the rows), and
the estimate adds twice the distance to the nearest gap. The picture is
``scripts/unit_picture.py``.

.. image:: laager_units.png
   :width: 700
   :alt: placed cells coloured by unit, route-2 and the place-4 trial

Where route-2 put the units
---------------------------

The placer follows the data flow at large, with the bank ports along their
SRAM pins and ``pix_rx`` at the west end of the band, but the central band is
too small for its units at the placement density of 0.642. The band is
1,779.84 x 513.78 um (0.914 mm2) and its units take about 0.65 mm2, so it
would have to be filled to 0.71. ``res_fifo`` (0.54 mm2) spills into the east
ends of both channels, and ``res_tx`` follows the ``res_d1`` pads north.

.. list-table:: Cells by zone in route-2's placement
   :header-rows: 1

   * - unit
     - channel 0
     - central band
     - channel 1
   * - ``res_fifo``
     - 1,062
     - 21,411
     - 2,652
   * - ``res_tx``
     - 4
     - 36
     - 85
   * - ``dec_lane`` 0
     - 8,737
     - 1,139
     - 39
   * - ``dec_lane`` 1
     - 0
     - 828
     - 8,549
   * - ``pix_rx``
     - 134
     - 1,778
     - 0

Of the 522 nets that span an SRAM row, the largest groups are inside
``res_fifo`` (102 from the band to channel 1, 62 to channel 0), inside the
decode lanes (40 and 32), from ``res_fifo`` to ``res_tx`` in channel 1 (21)
and from ``res_tx`` to its pads (16).

The place-4 trial
-----------------

The trial (commit 6769a96) grouped the bank ports and lanes in an
``INCLUSIVE`` region of the core less the band, before global placement.
OpenROAD's global placer limits what a region can do here, as three trials
in a session of their own showed:

- It counts every fixed instance of the core (1,412,423 um2, the SRAMs and
  their halos) against each region's area. A region of one band or one
  channel, smaller than that, gets a negative target density (GPL-0302,
  -0.43) and diverges (GPL-0305).
- It spreads a group's cells over the region's bounding box without seeing
  the cells outside the group. With the channel region, the decode lanes
  took 12,600 cells into the band on top of the band's own, 822,079 um2 of
  cells in 914,446 um2.
- The cells of no group are kept out of the region's boxes exactly, so the
  band's units stay in the band.

Holding the band's cells fixed and placing the channel units in a second
pass did not converge (overflow stuck at 0.82 to 0.84, then GPL-0305), and
an incremental pass spread the band back into the channels (833 nets across
a row). The trial that ran to detailed placement therefore kept the region
for the one global placement, moved the 12,871 lane cells left in the band
into their channels (6,467 to channel 0, 6,404 to channel 1) and removed the
region before legalization.

Global placement converged at iteration 1,800 with 12 routability reverts,
where ``route-2`` took 1,121. The band's units stayed in the band, but the
band was filled to 0.68 and then 0.756 with routability inflation, and the
moved lane cells lost their local order:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 1800
   [INFO GPL-1014] Final placement area: 1165273.44 (+6.93%)
   Cells moved from the band to channel 1: 6404
   Cells moved from the band to channel 0: 6467
   legalized HPWL        4917304.2 u      (original 3164509.9 u, +55%; route-2 average displacement 2.9 um)
   average displacement       28.5 u
   0* | ... | -11.610 | -510.9 | -2829.8 | 2817 | u_core.g_two_lanes.u_dec_lane1.result\[7\]$_DFF_P_/D

Setup repair after detailed placement started at -11.61 ns over 2,817
endpoints (``route-2``: -0.741 ns over 25) and made no progress in its first
iteration in about five minutes, so the run was stopped there. Utilization after
repair was not reached.

.. list-table:: Placement against route-2
   :header-rows: 1

   * - figure
     - route-2 (``3_place``)
     - place-4 trial (``3_4_place_resized``)
   * - signal nets spanning an SRAM row
     - 522
     - 1,594
   * - of those, with no gap in their span
     - 421
     - 1,213
   * - estimated detour round the rows
     - 183.5 mm
     - 405.6 mm
   * - half-perimeter of all signal nets
     - 2.54 m
     - 3.04 m
   * - nets estimated over 1,000 um
     - 295
     - 561
   * - ``res_fifo`` cells in the channels
     - 3,714
     - 33
   * - ``res_tx`` cells outside the band
     - 90
     - 6
   * - worst setup slack at detailed placement
     - -0.741 ns, 25 endpoints
     - -11.61 ns, 2,817 endpoints

The trial moves ``res_fifo`` and ``res_tx`` into the band as planned, but it
triples the nets across a row. The interface between a decode lane and
``res_fifo`` is not the 18 result bits of the plan once it is placed. It is
the buffered fan-out of the write data to 160 entries, and 448 nets now
cross from the lanes to ``res_fifo`` (242 from lane 0, 206 from lane 1), where
``route-2`` had put entries beside the lanes. The trial is therefore not
kept. Its region scripts are removed in the next commit, and global
placement runs without a region as before.

What would be needed is a band that holds its units at the core's density.
That is about 0.10 mm2 more band, about 57 um more height at the present
width, or fewer entries of ``res_fifo`` in the band with their write ports
facing the lanes. Both change the outline fixed at RTL freeze, so they are
left to the floorplan.

Lockup latches
--------------

``flow/scan_stitch.tcl`` placed each latch at the first register after the
domain change, while its ``GATE_N`` takes the clock net of the register
before it. Each latch now starts at that register, and detailed placement
puts it beside it, so the tree takes it as a sink of the same leaf.

The placement that is kept (the commit after 6769a96) is ``route-2``'s flow
with this change alone. It was run on the same checkout, which by then held
the power grid of b98492b and an edit of ``constraints/laager_flow.sdc`` that
was not committed yet:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 1578
   [INFO GPL-1014] Final placement area: 1145031.38 (+5.07%)
   Scan chains: 16 over 10940 registers, 17 lockup latches
   worst slack max 0.10
   worst slack min -0.68
   utilization: PASS 52.0%

.. list-table:: Lockup latches against the nearest other sink of their clock net
   :header-rows: 1

   * - run
     - latches
     - over 50 um
     - farthest
   * - route-2 (``3_place``)
     - 17
     - 17
     - 1,259.8 um (``scan_lockup_10_0``)
   * - place-4 trial, before legalization
     - 17
     - 0
     - 0.0 um
   * - place-4 (``3_place``)
     - 17
     - 0
     - 26.2 um (``scan_lockup_4_0``)

.. list-table:: The kept placement against route-2
   :header-rows: 1

   * - figure
     - route-2
     - place-4
   * - global placement iterations
     - 1,121
     - 1,578
   * - signal nets spanning an SRAM row
     - 522 (12 only by a scan input)
     - 547 (20 only by a scan input)
   * - of those, with no gap in their span
     - 421
     - 443
   * - half-perimeter of all signal nets
     - 2.54 m
     - 2.54 m
   * - nets estimated over 1,000 um
     - 295
     - 314
   * - setup after repair, ideal clocks
     - +0.11 ns
     - +0.10 ns
   * - hold, ideal clocks
     - -0.69 ns
     - -0.68 ns, -251.9 ns in all
   * - utilization of the free core
     - 52.0%
     - 52.0%
   * - stage time, 8 threads
     - 193 s
     - 385 s (global placement 293 s, resizing 15 s, detailed placement
       and repair 77 s)

The nets across the rows are where ``route-2`` left them, so its slew and
capacitance misses are expected to stay. Global placement took 457 more
iterations and the stage 192 s more than in ``route-2``. The cause was not
examined, and the checkout differs from ``route-2``'s in the power grid and
the flow constraints as well.

What is unchecked
-----------------

The clock-pin slew at the latches is measured only after the clock tree,
which these runs did not reach. Routing of the trial was not tried.
