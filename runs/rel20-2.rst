rel20-2: release run of revision 2.0
====================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit e270eb4,
with an empty build folder and no stage taken from any other folder, then
``signoff run --only drc`` without ``--release`` on its GDS (MD5
99adc50c04ded0cb09bcd9559cc058ff). Synthesis to the GDS took 84 minutes (the
tree stage 1,135 s and detailed routing 1,894 s, both slowed by other runs on
the machine), and sign-off 20 minutes.

Sign-off did not pass. Four checks failed, each as ``dev-2`` had shown on
``rel20-1``'s database:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_pix_rx.lost_count[3] (pix_clk) to u_core.u_pix_rx.u_lost_count_sync.bit_sync[3].u_synchronizer.stage1 (core_clk)
   FAIL  slack        38 of 42 items passed
           fail removal/func/fast_1p32V_m40C: -0.000603 ns (at least 0), rst_n to u_core.u_core_reset.stage2$_DFF_PN0_/RESET_B; 1 of 1181 endpoints miss
           fail removal/shift/slow_1p08V_125C: -0.15033 ns (at least 0), rst_n to u_core.u_pix_rx.lost_gray[1]$_DFFE_PN0P_/RESET_B; 7 of 1187 endpoints miss, by 0.5057 ns in all
           fail removal/shift/typ_1p20V_25C: -0.14545 ns (at least 0), rst_n to u_core.u_pix_rx.lost_gray[1]$_DFFE_PN0P_/RESET_B; 10 of 1187 endpoints miss
           fail removal/shift/fast_1p32V_m40C: -0.11222 ns (at least 0), rst_n to u_core.u_pix_rx.lost_gray[1]$_DFFE_PN0P_/RESET_B; 10 of 1187 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 170.3 ps (at most 150), u_core.u_res_fifo.entry_store[141].word[24]$_DFF_P_/CLK; 1 of 10988 pins over
   FAIL  record       16 of 21 items passed
           fail setup_slack_ns: 0.45995, recorded as 0.12811 (within 0.174)
           fail cell_area_um2, excepted_endpoints, hold_slack_ns, wire_length_um
   SIGNOFF FAIL laager (not signed off): 26 passed; failed: crossings, slack, clocks, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size, structure, placement, antenna,
equiv, grid, macros, parasitics, electrical, corners, constrained, sdc,
exceptions, bench (17 of 17), coverage, routing, power, ir, gatesim (24 of
24), mutants, drc (3 of 3, the kit's extra rules left out of a release), rtl,
lvs (24 of 24) and goals.

The full deck, the kit's extra rules included (``signoff run --only drc``
without ``--release``, own ``--out``), started on this GDS once the finish
stage had written it. It had run 71 minutes, most of them in the deck's
maximal rules, and had not finished when this record was written, so those
rules are not judged for 2.0.

Causes and what has changed since
---------------------------------

- ``crossings``: synthesis merged the lost-frame count's top Gray bit with
  the binary count's equal top bit, so the crossing starts at
  ``lost_count[3]``. Listed with the Gray crossing since 4649852; sign-off's
  crossings check then passes on ``dev-2``'s database.
- ``slack`` (removal of ``rst_n``): a detour buffer added at global routing
  drove ``rst_n``'s net ahead of the tree stage's delay cells and took 0.3 ns
  of their shift removal margin, which no later repair restores, since hold
  repair leaves the input paths to those cells. Since 4649852 the nets into
  the delay cells and the pad's buffers are held out of the global-route
  repairs, checked to global routing only.
- ``clocks`` (clock-pin slew at typical): ``clock_leaf_1034`` drove two
  registers 240 um apart, because the tree stage split a node's sinks into
  leaves by count alone; the ECO made it a ``sg13g2_buf_16`` and the wire
  still gave 170.3 ps. Since 898de78 leaves are at most 200 um across
  (``dev-3``, tree stage only).
- ``record``: ``runs/signoff.csv`` holds 1.0's figures, and 2.0 differs from
  them by design: setup +0.460 ns against +0.128 ns, 2% more cell area and
  wire. The next release run needs a recorded run of 2.0 first.

The fixes are committed after e270eb4 and have not yet run end to end.

Own checks, gate checks and floorplan rules
-------------------------------------------

.. code-block:: text

   clock_insertion: PASS 2.465 ns (slow shift, limit 3.5 ns)
   clock_skew: PASS 0.465 ns (slow shift, limit 0.6 ns)
   clock_trunk: PASS 5 trunk nets
   ir_drop_125: PASS 1.299% (VDD 1.299%, VSS 1.284%) within the limit of 2.0% of 1.2 V
   supply_em: PASS 36.2% of the LEF limit on Metal1 at 705.3 1829.5 um, within the derated 60%
   tm2_spacing: PASS 5.00 um, closest pair
   utilization: PASS 52.4%
   signal_layers: PASS 67421 signal nets on Metal1 to Metal5, 6 trunk nets up to TopMetal1
   ungated core clock leaves with room: 146, the farthest from a spare register 662 um (group 13)
   spare_cells: PASS 23 groups, 368 cells of 4,090 um2, largest register distance 325 um (buf) of 350 um
   chip_id_ties: PASS 16 tie cells, dont_touch, 7 read-logic inputs high and 9 low for 0x51D2, the farthest 8.6 um from its input
   scan_flush: PASS 16 chains, 10971 registers, every chain shifts its length with no unknown bit (6_final.v, 64 s)
   reset_x: PASS no control output or control register unknown after resets of 60 and 500 ns (9 s)
   PASS registers outside the chains: 23 spare flops, counted apart, in no chain and held at 0 by CLK, RESET_B and D tied low; 0 other registers without a scan input

Every own check, both gate-level checks and every floorplan rule passed;
``make signoff`` exited with 2 for sign-off's verdict alone. The spare
registers' nearest ungated core leaf with room under the fanout limit lies
up to 662 um away (design review R26), beyond the 240 um that a ``CLK`` pin
may take on Metal2 before the antenna rule binds (R29), so a change that uses
the spare register of group 13 needs a jumper or a higher layer.

The pad map that ``scripts/pad_map.py`` writes from this run's final
database (with the run name ``route-7``, so that the text compares) differs
from the committed ``doc/pad_map.rst`` (release 1.0's) only in the header's
database checksum. ``make handoff`` then wrote the hand-off views in this
run's folder, from the database with sha256 429f5995d4bbf063.

2.0 against 1.1
---------------

Sign-off's figures of ``rel20-2`` against ``eco1-4`` (release 1.1). Slack in
ns; hold rows are the worst of hold and removal.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``eco1-4``)
     - 2.0 (``rel20-2``)
   * - setup, func, slow / typical / fast
     - +0.126 / +1.769 / +2.405
     - +0.460 / +1.768 / +2.403
   * - hold, func, slow / typical / fast
     - +0.111 / +0.071 / +0.046
     - +0.091 / +0.031 / -0.001 (removal on ``rst_n``)
   * - setup, shift, slow / typical / fast
     - +13.273 / +15.625 / +16.660
     - +13.311 / +15.651 / +16.672
   * - hold, shift, slow / typical / fast
     - +0.111 / +0.071 / +0.046
     - -0.150 / -0.145 / -0.112 (removal on ``rst_n``)
   * - worst setup path, func slow
     - ``result_window.ahead[0]`` to a result buffer entry's clock-gate
       enable, last edge 1.72 ns
     - ``u_acc_lane1.update_odd`` to ``u_bank_b1.sram_write_data[53]``, worst
       edge on the path 0.80 ns
   * - worst data slew at slow, pads aside
     - 1.72 ns
     - 1.427 ns (``place28955/X``); flow bound 1.263 ns after the tree, which
       the ECO does not apply
   * - synthesized cells, logic cells, registers
     - 49,864; 41,147; 10,944
     - 50,244; 41,446; 10,971
   * - placed cells, cell area
     - 65,503; 1,228,489 um2
     - 67,500; 1,253,221 um2
   * - spare cells
     - none
     - 23 groups, 368 cells, 4,090 um2
   * - buffers on nets across an SRAM row
     - 94 ``sg13g2_buf_8`` by the ECO
     - 202 at global routing (15 ``buf_2``, 177 ``buf_4``, 9 ``buf_8``, one
       net two), 10 ``sg13g2_buf_8`` by the ECO
   * - power in the decode pass, of it the clock
     - 168.1 mW, 19.1 mW
     - 170.2 mW, 20.7 mW
   * - wire, of it TopMetal1
     - 3.794 m, 1,009 um
     - 3.871 m, 1,010 um (trunk only)
   * - utilization at placement
     - 52.0% (1.0's placement)
     - 52.4% with the spares
   * - core clock insertion and skew at slow (own check)
     - 2.465 ns, 0.506 ns
     - 2.465 ns, 0.465 ns
   * - clock-pin slew at typical
     - 121.0 ps
     - 170.3 ps (one pin; limit 150 ps)

Crossing nets by stage
----------------------

.. code-block:: text

   Nets across an SRAM row after placement: 517, 443 of them with a detour, 11 over a slew or capacitance limit
   Nets across an SRAM row after the clock tree: 666, 572 of them with a detour, 1 over a slew or capacitance limit
   Nets across an SRAM row after global routing: 666, 572 of them with a detour, 201 over a slew or capacitance limit
   Nets across an SRAM row after repair: 660, 565 of them with a detour, 1 over a slew or capacitance limit
   ECO: 10 sg13g2_buf_8 detour buffers on sign-off's extraction

Flow and sign-off agreement
---------------------------

The finish stage's report, in sign-off's modes and corners, against sign-off:

.. code-block:: text

   Final slack: func   slow        0.460      0.000      0.091      0.000
   Final slack: func   fast        2.403      0.000     -0.001     -0.001
   Final slack: shift  slow       13.311      0.000     -0.150     -0.506
   Final slack: shift  fast       16.672      0.000     -0.112     -0.855

Setup, hold and removal agree with sign-off to the picosecond in every mode
and corner that the flow times (sign-off: +0.460, -0.0006, -0.150 and
-0.112 ns).

The ECO's clock trim took the core clock's spread on sign-off's extraction
from 0.558 to 0.456 ns in one round and undid its second; the own check reads
0.465 ns of skew, against the aim of 0.45 ns and the limit of 0.6 ns.
