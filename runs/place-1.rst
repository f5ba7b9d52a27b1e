place-1: first placement of the full chip
=========================================

The first run of the flow on the full RTL (two decode lanes) went from
synthesis to detailed placement on the plan's floorplan in 10.6 minutes at 8
threads: synthesis 52 s, floorplan 40 s, placement 445 s (global 235, resizing
63, detailed placement and repair 147). Clocks are ideal at this stage.

The die is 2,510 x 2,730 um and the core 1,779.84 x 1,999.62 um. Both axes
are set by the core bound (core plus 2 x 320 um plus the core ring and its
gap), not by the pads, whose bounds are 2,380 (west), 2,180 (south), 2,540
(east) and 2,460 um (north). The SRAM rows from the bottom are banks 0 (MX),
2 (R0), 3 (MX) and 1 (R0), with 320 um channels and a 594 um central band.

.. code-block:: text

   worst slack max -0.23
   worst slack min -0.68
   tns max -0.27
   detailedplace__design__instance__utilization__stdcell 0.46883

The worst setup path ends at ``u_res_fifo.read_data[16]``. It fails only
under the flow's constraints, which also time the pixel-side registers on
``core_clk`` (8.695 ns) because the test clock mux is free there. In function
the same path has 1.04 ns of slack. The 160-way read multiplexer of the result
buffer takes 8.30 ns of it, which leaves only 0.04 ns against the 8.695 ns
bound on the crossing. That is the next setup risk once the tree is built.

Hold misses at the SRAM ``A_DIN`` pins, -0.68 ns at slow and -0.28 ns at
fast, as design review R11 predicted. Hold is repaired after the clock tree.

The output pads account for all 76 slew and capacitance violations (1.85 ns
against 1.2 ns, 5 pF against 2.63 pF). Those pins are listed under
``[[timing.macro_pin]]``. A trial global route of the placed design had no
overflow (Metal2 34% and Metal3 29% used).

Three faults of the kit or tools were found and worked round in the flow:

- The kit's SRAM Liberty gives ``A_DOUT`` max_capacitance as 6.4e-14 in a
  file whose unit is the picofarad. The resizer then could not run, so the
  flow reads a copy corrected to 0.064 pF.
- pdngen's pad connections do not reach the core supply pads, so
  ``flow/pdn_finish.tcl`` draws the straps from the ten core supply pads to
  the core ring.
- The macro placer counted the halo blockages as overlaps, so the halos are
  made after it places the SRAMs.

Still unchecked at this run: scan chains (flops replaced, not stitched), the
clock tree, routing and the GDS.
