tree-1: the core clock tree of the project's own
=================================================

``route-2`` balanced the core clock after the tool's tree with chains of
``sg13g2_buf_8`` that raised every group to the latest one. Two late result
buffer entries set that target, so the chains made the insertion delay
3.940 ns and the skew 1.217 ns at slow (against 3.5 and 0.6 ns), clocked the
clock gates ahead of their registers (enable setup -2.31 ns), delayed the SRAM
clock pins (input hold -0.28 ns) and stacked buffers where the supply rail
current peaked. The tool's tree builder balances gated against ungated groups
only by level count, and its tree from the corner pad reached the east end of
the band last.

Fix
---

``flow/clock_tree.tcl`` builds the core clock tree before the tool's builder
runs (``PRE_CTS_TCL``), and ``flow/clock_trim.tcl`` trims it in the tree
stage's hook:

* a trunk of five ``sg13g2_buf_16`` from the corner pad up the west side and
  along the central band to the spine centre;
* three distribution levels of at most eight loads each, the upper buffers
  partway from their driver towards their loads;
* one node per cluster: every clock gate is cloned per cluster of at most 32
  of its registers within 250 um (1,114 clones of 180 gates), and ungated
  registers get a node buffer per cluster (73);
* one leaf buffer per eight sinks (2,164), SRAM clock pins included;
* the ``pix_clk`` tree built the same way from its mux, which is placed beside
  the ``pix_clk`` pad, with its root between its loads; the tool builds only
  the ``ring_clk`` tree;
* a trim that puts one ``sg13g2_buf_1`` per round ahead of the highest driver
  whose nodes all arrive more than 0.31 ns before the latest node, in the
  core and the ``pix_clk`` tree alike, and test clock mux taps chosen in test
  mode from the trunk or distribution nets, through two buffers.

The trials ran the tree stage alone on ``route-2``'s placed database
(``build/cts-dev``, ``build/run3`` and ``build/run3b``), judged with the
project's clock check on placement estimates.

Trials
------

Each row is one trial on the same placement, slow corner, placement estimates,
measured from the pad pin of ``pad_core_clk``.

=================================================  =========  =========  ===============
trial                                              insertion  skew func  skew shift
=================================================  =========  =========  ===============
``route-2``, balance chains (extracted, sign-off)  3.940      1.217      1.217
first build, clones per 64 registers and 180 um    3.57       0.83       not measured
gates with more loads, trunk buffer at the pad     2.75       0.63       not measured
trim to the latest node, mux taps at the root      2.63       0.32       0.98
``pix_clk`` root between its loads                 2.63       0.32       0.72
``pix_clk`` tree trimmed as well                   2.83       0.32       0.52
=================================================  =========  =========  ===============

Single gates kept whole up to 64 registers, tried to spare the enable nets,
made the gate the slowest node (3.8 ns mean) and the skew 0.89 ns, so every
gate is cloned.

Findings on the way
-------------------

* The first tree stage stopped on a loop: the delay chain helper moved its
  anchor net each step. Fixed before any result was taken.
* The clones share the enable net of their gate. Before repair one
  ``sg13g2_nor2_1`` drove eleven clones with a 3.8 ns edge, and enable setup
  missed by 1.72 ns. ``repair_design`` now runs after the tree: worst setup
  +0.05 ns at the end of the tree stage (``run3b``).
* Hold repair could not bring SRAM ``A_DIN`` above -0.30 ns after 728 hold
  buffers, since it repairs at the driver. The tree stage now puts delay cells
  right ahead of each short SRAM input (526 in ``run3b``), whose setup had
  about 7 ns to spare. Hold after the tree stage: +0.04 ns.
* The flow now holds ``ring_in`` to ``core_clk`` for shift hold. Hold repair
  after global routing then tried to buffer the pad's own net and stopped with
  RSZ-3009, so every input pad's net is ``dont_touch`` after its delay cells.
* ``rst_n``'s delay cells now sit only ahead of the reset bypass (three and
  four cells); the synchronizers' reset pins see the pad directly.
* Global routing of ``run3``: no overflow, 17.5% of the capacity used
  (``route-2``: 19.0%), worst setup +0.065 ns after repair.

Not done here
-------------

* The trunk is not routed on TopMetal1 and Metal5. It carries the wide rule,
  but the router takes its layers from the signal range.
* The figures above are placement estimates. The routed figures are those of
  the final run. The last trial's shift skew (0.52 ns) stays over the 0.45 ns
  aimed at, from the ``pix_clk`` registers of ``res_fifo``'s read side.
