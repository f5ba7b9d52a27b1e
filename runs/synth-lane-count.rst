Synthesis cell count for one and two decode lanes
=================================================

The decode lane count was chosen at the first synthesis, as the plan asks.
Both settings were synthesized with the project's ORFS configuration
(``make synth``, yosys with ``ABC_AREA = 1``, slow-corner Liberty), each with
the result buffer that it needs: 160 entries for two lanes and 16 for one. The
RTL was that of commit 678c4d1. The one-lane run used a copy of ``rtl/`` with
``DECODE_LANES = 1`` in ``laager_core`` and its own work folder.

.. list-table::
   :header-rows: 1

   * - kind
     - two lanes, 160 entries
     - one lane, 16 entries
   * - logic cells
     - 29,978
     - 14,762
   * - flip-flops
     - 10,940
     - 4,753
   * - clock gates
     - 196
     - 53
   * - cells without buffers and ties
     - 41,114
     - 19,567
   * - their area (um2)
     - 819,214
     - 368,258
   * - buffers left by ABC
     - 8,702
     - 1,680

The report's latch row held one ``sg13g2_dlygate4sd2_1``, which the counting
script took for a latch. It is counted here as a logic cell.

Two lanes give 41,114 cells, 10,114 over the estimate of 31,000, and one lane
gives 19,567, 11,433 under it. Two lanes are nearer, so ``DECODE_LANES`` stays
at 2. The design is about a third larger than the estimate. The result buffer
alone is 5,760 entry flip-flops with a 160-way read multiplexer (about 13,700
cells), and the four CORDICs with their pipeline are about 14,300, which
together make up most of the difference. Neither padding nor cutting function
would bring it nearer, so the figure stands as measured. It is within the
locked ``cells`` bound of 62,000.

A plain ``synth -flatten`` with yosys' default ABC script gave 32,867 cells
for two lanes and 16,039 for one, so the count depends on the mapping script
by about a quarter.
