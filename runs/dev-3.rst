dev-3: leaves split by span, tree stage on rel20-1's placement
==============================================================

The tree stage of 898de78 (leaves at most 200 um across, width plus height,
where a node keeps eight leaves or fewer, and 4649852's repair order) on
``rel20-1``'s placed database, which ``rel20-2`` shares.

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - rel20-1
     - dev-3
   * - core leaf buffers
     - 2,226
     - 2,389
   * - leaves over 200 um across, core and pixel trees
     - 170
     - 4 (nodes that would need more than eight leaves)
   * - widest leaf
     - 308 um
     - 291 um
   * - core clock skew at slow, placement estimates
     - 0.615 ns
     - 0.617 ns
   * - setup, hold (flow constraints)
     - +0.16, +0.04 ns
     - +0.07, +0.04 ns

Only the tree stage ran. Its effect on the clock-pin slew at typical, which
sign-off measures after the ECO, is not measured yet.
