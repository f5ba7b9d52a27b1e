dev-4 and dev-5: spare registers on the clock, tree stage and global routing on rel20-2's placement
====================================================================================================

Both runs took ``rel20-2``'s placed database (e270eb4) through the tree stage
and global routing with the working tree's flow, followed by the new mode
report (``flow/mode_report.tcl``), which times rst_n removal in each of
sign-off's modes. ``dev-4`` had the spare registers joined to the core clock
and nodes split where their sinks needed more than eight leaves of 200 um at
most. ``dev-5`` added the rule that sinks on either side of an SRAM row never
share a node or a leaf, which is in fc205d4 with the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - rel20-2
     - dev-4
     - dev-5
   * - core clock gate clones
     - 1,278
     - 1,278
     - 1,080
   * - ungated core nodes (sinks)
     - 73 (834)
     - 104 (857)
     - 95 (857)
   * - core leaf buffers
     - 2,226
     - 2,414
     - 2,213
   * - widest leaf, width plus height
     - 308 um
     - 199.7 um
     - 199.7 um
   * - core skew at slow, tree stage (placement estimates)
     - 0.615 ns
     - 0.670 ns
     - 0.630 ns
   * - core skew at slow, global routing
     - 0.865 ns
     - 1.602 ns
     - 0.871 ns
   * - rst_n removal after the tree, func slow, func fast, shift slow, shift fast
     - 1.348, 0.429, 0.636, 0.128 ns
     - 1.680, 0.582, 0.814, 0.227 ns
     - 1.344, 0.325, 0.918, 0.248 ns
   * - rst_n removal after global routing, same order
     - 0.381, 0.077, **-0.153**, **-0.121** ns
     - 1.988, 0.700, 1.002, 0.324 ns
     - 1.301, 0.378, 0.770, 0.251 ns
   * - setup in function at slow, global routing
     - 0.152 ns
     - 0.085 ns
     - 0.057 ns

The rel20-2 column was measured by the same mode report on its own tree-stage
and global-route databases. Its shift-mode miss after global routing
(-0.153 ns on ``u_core.u_pix_rx.lost_gray[1]``) is the one that sign-off
found after the ECO (-0.150 ns), so the report stops the flow where that miss
first shows. It failed there with FLW-0252, which is its bad input.

In ``dev-4`` one node straddled ``u_bank_b3``. Two result buffer registers of
``entry_store[141]``, 240 um apart on either side of the SRAM row, formed one
node of two leaves, and legalization moved the gate clone to the SRAM's top
edge. The clone (``sg13g2_slgcp_1``) then drove 205 fF round the SRAM with a
1.29 ns edge at slow, and ``entry_store[141].word[24]`` came 0.7 ns after the
other sinks at global routing. The same pair of registers had given
``rel20-2``'s clock-pin slew miss, then as one leaf. Splitting the sinks by
the band they lie in, before any split by count or span, took the skew back
to ``rel20-2``'s level and, as a side effect, cut 198 clones and 201 leaves.

The spare registers' leaves lay up to 124 um from them in ``dev-4`` and up to
118 um in ``dev-5`` (``check_spares.py`` on ``4_cts.odb``). In ``dev-4`` their
arrivals at slow were 2.46 to 2.63 ns, inside the core's spread. Neither run went past global routing.
