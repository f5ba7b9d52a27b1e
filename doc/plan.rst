Laager-SLD implementation plan
==============================

Laager-SLD is built as two slices around eight single-port SRAM banks. Slice 0
takes the even pixels of each pair (``pix_d0``) and owns banks A0, A2, B0 and
B2, slice 1 takes the odd pixels and owns A1, A3, B1 and B3. Each slice has one
accumulation lane, which updates a 64-bit state word per pixel and projector as
the frames pass, and one decode lane, which turns the two words of a pixel into
a result after the 30th frame. The core clock is 115 MHz (8.695 ns), and the
chip is IHP SG13G2, one flat level ``laager`` whose top module ``laager_chip``
holds the pad ring and ``laager_core``. What is seen at the pins and in the
registers is specified in *Laager-SLD interface*, and this plan does not repeat
it. The plan was written for release 1.0. The working tree builds revision 2.0,
and the sections before *Revision 2.0* hold for it except where that section
says otherwise.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - job
   * - pixel receiver
     - ``pix_rx``
     - 1
     - captures the pixel port, 16-entry asynchronous FIFO into the core
   * - sequencer
     - ``frame_seq``
     - 1
     - frame and pixel counts, frame type, bank slots, decode pass, errors
   * - bank port
     - ``bank_port``
     - 8
     - SRAM wrapper, read and write registers, address pipeline, clock gate,
       BIST pattern and compare
   * - accumulation lane
     - ``acc_lane``
     - 2
     - bank select and the state update of each frame type
   * - decode lane
     - ``dec_lane``
     - ``DECODE_LANES``, 1 or 2
     - Gray to binary, two CORDIC pipelines (A and B), period index, fusion
   * - result buffer
     - ``res_fifo``
     - 1
     - asynchronous FIFO from ``core_clk`` to ``pix_clk``
   * - result transmitter
     - ``res_tx``
     - 1
     - result port, ready synchronizer, forwarded ``res_clk``
   * - register ring
     - ``ring_if``, ``regs``
     - 1
     - ring frames, register file, crossings of configuration and status
   * - memory BIST
     - ``mbist``
     - 1
     - March C- on all eight banks through the macros' BIST ports

SRAMs, clock gates, clock muxes and synchronizers sit behind wrapper modules.
The SRAM is ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um, with all
signal pins on Metal2 along one long edge and its supplies on Metal4.

Banks and slots
---------------

Pixel ``p`` of a projector lives in bank ``p mod 4`` of that projector at
address ``p div 4``, so each bank holds 512 words. A pair ``(2i, 2i+1)`` goes to
banks 0 and 1 when ``i`` is even and to banks 2 and 3 when ``i`` is odd.

Every pixel costs its bank one read and one write per frame. Each slice takes
one pixel per core cycle and spreads its pixels over two banks of the frame's
projector, so each bank sees one pixel every second cycle and its single port
is busy in every cycle. The banks therefore alternate read and write slots.
Banks 0 and 1 read on even cycles and write on odd ones, and banks 2 and 3 do
the opposite, so a write must land an odd number of cycles after its read.

A distance of one is too short. The SRAM's clock-to-output is 6.4 to 6.6 ns at
the slow corner, about 6.9 ns with the 5% derate, which leaves about 1.5 ns of
the cycle and no time for the update. We use the next odd distance, three,
which gives the state update a whole cycle between two registers at the
SRAM's pins.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens in a bank
   * - t
     - SRAM read of address ``a``
   * - t+1
     - the read register at the SRAM's pins captures ``A_DOUT``
   * - t+2
     - the write register, also at the pins, captures the new word from the
       lane (zero in the decode pass), and the bank reads ``a+1``
   * - t+3
     - SRAM write of address ``a``
   * - t+4
     - the bank reads ``a+2``

The path from t+1 to t+2 is the critical state update. It runs from the read
register over the channel to the lane, through the 4:1 bank select, the 12-bit
compare and add and the write-data mux, and back over the channel to the write
register. Each address is touched once per frame, and two frames of one
projector always have a frame of the other between them, so no read can meet a
write of the same address and the pipeline needs no bypass.

A pair waits at most one cycle for its slot. The core can take a pair every
cycle while the sensor delivers 0.87 of a pair per core cycle (8.695 / 10), so
the 16 entries of ``pix_rx`` stay nearly empty.

They fill only while ``core_clk`` is stopped or slow, and then a pair that
finds them full is lost. No count of losses crosses the clocks. The loss
travels in the stream instead, as one of two mark bits on an entry: the next
entry written after the loss carries ``lost_before``, and the loss belongs to
that entry's frame. A pair lost while a frame end or a sequence start waits
for a free entry comes after that marker, so the marker carries
``lost_after`` when it is written, and the loss belongs to the frame that
follows. ``frame_seq`` makes the frame a frame error and sets
``ERRORS.PIXEL_OVERFLOW`` when it takes a marked entry, however many pairs
were lost and however long ``core_clk`` was stopped. The other counts that
cross from ``pix_clk`` to ``core_clk`` can't run round while ``core_clk`` is
stopped: the pixel FIFO's write pointer stops 16 entries ahead of the read
pointer that it last saw, and the result buffer's read pointer and its
window toggle stop when the 160 entries and the head register written before
the stop have left, well short of a 1,024-pair window.

State word and decode
---------------------

The state word and the update of each frame type are given in *Laager-SLD
interface*, section Pixel state and decode. Its fields use 60 of the 64 bits
(11 + 11 + 9 + 12 + 12 + 1 + 4), and the widest operation is the 12-bit add of
a sine or cosine term. The bright frame writes the whole word without using the
read data, and the decode masks every pixel whose ``count`` is not 15. A word
that a short frame skipped, random after power-up or left by an aborted
sequence, therefore never gives a result.

The decode arithmetic, including the bit-exact CORDIC, is given in the same
section. Each ``dec_lane`` holds two CORDIC pipelines of 12 stages, one for
each projector, so a stage is one 15-bit add and one 16-bit angle add. Gray to
binary, the period index selection and fusion each take a stage around them.
The lanes keep their own copy of ``MIN_MODULATION`` and ``AGREE_TOLERANCE``,
loaded when a pass starts, so the last pixels of a window still in the CORDIC
pipeline are not fused with the parameters of the next sequence.

Decode pass and result buffer
-----------------------------

The decode pass starts after the 30th frame. Each lane reads the A and B words
of its pixel in the same cycle, so all eight banks read in their read slots and
write zero in their write slots. A window is read and cleared in 2,048 /
``DECODE_LANES`` cycles.

The throughput goal holds ``decode_cycles`` x ``decode_lanes`` to at most
2,056, where ``decode_cycles`` counts the core cycles from the first read of
the pass to its last clear write, both ends included. With two lanes the pass
reads for 1,024 cycles and the last clear write comes three cycles after the
last read, so a pass is 1,027 cycles and the product is 2,054. That leaves one
cycle of stall in the whole pass. With one lane the pass is 2,048 + 3 = 2,051
cycles.

With two lanes ``res_fifo`` must absorb the difference between the core's
rate and the port's:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - first to last write, 1,023 core cycles of 8.6957 ns
     - 8,896 ns
   * - pairs sent in that time at one per 10 ns, less about 2.6 for the write
       pointer's synchronizer
     - about 887
   * - pairs waiting at the last write, 1,024 - 887
     - 137
   * - lag of the read pointer into the core, 2 to 3 cycles
     - 3
   * - entries the write side counts as full
     - about 140
   * - least depth, rounded up to nine groups of 16
     - 144
   * - planned depth
     - 160

The lanes' pipeline delays the first write and the start of draining alike, so
it absorbs nothing. It does matter for the almost-full stop. ``frame_seq``
stops issuing decode reads when the entries in use plus the pairs already read
and not yet written would exceed the depth, because a word that has been read
is cleared at t+3 and can't be read again. Each of those pairs must have room
even if the receiver stops. At the last read, with ``D`` the lane latency in
core cycles from read to FIFO write, the count is about 140 + 0.87 ``D``. With
160 entries the pass runs without a stall as long as ``D`` is at most 23
cycles, and the lane with its 12 CORDIC stages is planned inside that.

Each entry is 36 bits, so the two-lane buffer is 5,760 flip-flops and about
0.45 mm2 of cells. Both pointers count modulo 320, twice the depth, so that
full and empty differ, in a cyclic Gray code, which exists for every even
modulus. IHP flip-flops have no enable, so each entry has its own clock gate. The
sustained run prints ``result_fifo_peak`` beside ``decode_cycles`` and must
show that the pass never stalls while ``res_ready`` is high.

``result_window`` keeps two counts of windows. The windows still to be written
decide the source-0 writes and where the sequence's own window falls. The
windows still owed at the port give ``STATUS.WINDOWS_OWED`` and the limit of
255, and they drop only when the last pair of a window has left the buffer's
head for the output register. The pixel side of ``res_fifo`` counts those
departures modulo 1,024 and toggles a level at each window's last pair, which
reaches the core through a two-stage synchronizer.

With one lane the pass makes a pair every second core cycle (17.4 ns), slower
than the port drains, and 16 entries are enough. The single ``dec_lane`` then
sits in the central band with a registered read path from each channel. It
reads pixels in the order 0, 2, 1, 3, 4, 6, 5, 7 and so on, so that it uses one
bank pair (A and B of one index) per cycle, each in its read slot. It holds the
results of pixels 0 and 2 until pixel 1 completes the first pair, and so on,
because ``res_d0`` and ``res_d1`` carry an even and an odd pixel.
``DECODE_LANES`` is chosen at first synthesis. Both settings are counted with
the buffer that each needs, and the one nearer 31,000 cells is taken.

Die and floorplan
-----------------

The core follows the utilization rule, by which the cells take 52% of the area
that the SRAMs and their 10 um halos leave free.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - figure
   * - SRAM with halo
     - 804.48 x 211.34 um
     - 0.170 mm2
   * - eight SRAMs with halos
     - 8 x 0.170
     - 1.36 mm2
   * - logic and two-lane ``res_fifo``
     - 0.65 + 0.45
     - 1.10 mm2
   * - free area at 52%
     - 1.10 / 0.52
     - 2.12 mm2
   * - core area
     - 1.36 + 2.12
     - 3.48 mm2
   * - core width
     - 2 x 804.48 + 100 um spine + edge margins
     - about 1.78 mm
   * - core height
     - 3.48 / 1.78, rounded up
     - about 2.0 mm

The width is set by two SRAM columns and the spine, so the utilization rule
moves only the height, in the channels (about 300 um each) and the central band
(about 500 um). With one lane the logic is about 0.62 mm2, and the core is
about 1.78 x 1.45 mm.

The I/O cells are 180 um deep, and the platform places a 70 um bond pad and a
70 um seal-ring offset outside them, so the inner edge of the I/O ring lies
320 um inside the die edge. Each side of the die is the larger of two bounds.
The pad bound is the pads on that edge times 80 um, plus two 180 um corners,
280 um of bond pad and seal-ring offset, and the fillers beside the supply
pads. We allow about 70 um of fillers on each edge and about 120 um on the
south edge with its five supply pads. The core bound is the core plus
2 x 320 um and the core ring, planned at about 30 um a side.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - pads x 80 um + 640 um
     - with fillers
     - core bound
   * - west
     - 21
     - 2,320 um
     - about 2.39 mm
     - 2.0 + 0.64 + 0.06 = 2.70 mm
   * - east
     - 23
     - 2,480 um
     - about 2.55 mm
     - 2.70 mm
   * - south
     - 18
     - 2,080 um
     - about 2.2 mm
     - 1.78 + 0.64 + 0.06 = 2.48 mm
   * - north
     - 22
     - 2,400 um
     - about 2.47 mm
     - 2.48 mm

The die is therefore about 2.5 x 2.7 mm (width x height), set by the north pads
and the core in width and by the core in height. With one lane it is about
2.5 x 2.55 mm, where the pads set both sides and the core sits inside with a
gap. The figures above are the plan's. At RTL freeze the outline was fixed
from the placed cell area of the two-lane design: a core of 1,779.84 x
1,939.14 um in a die of 2,510 x 2,680 um, where the placed cells (1,104,534
um2 with scan and repair) take 52.0% of the free core (run ``route-2``).

The SRAMs stay in R0 or MX, because their pins are on Metal2, which runs
vertically. They form four rows of two, A banks on the west and B banks on the
east, and each row faces a channel that holds its bank ports and lanes. No
signal crosses an SRAM, which leaves Metal5 over the SRAMs to the grid.

::

                         north: res_d1[17:0], res_ready
          +-------------------------------------------------------------+
          | [ A1      pins down    ]  spine  [ B1      pins down    ]   |  211 um
          |  channel 1: bank ports A1 A3 B1 B3, acc_lane 1, dec_lane 1  |  300 um
          | [ A3      pins up      ]  spine  [ B3      pins up      ]   |  211 um
    west  |  central band                                               |          east
    pixel |  pix_rx  frame_seq  ring_if  regs  mbist  res_fifo  res_tx  |  500 um  results
          |                             *                               |
          | [ A2      pins down    ]  spine  [ B2      pins down    ]   |  211 um
          |  channel 0: bank ports A0 A2 B0 B2, acc_lane 0, dec_lane 0  |  300 um
          | [ A0      pins up      ]  spine  [ B0      pins up      ]   |  211 um
          +-------------------------------------------------------------+
            core_clk   south: pixel (6), ring, rst_n, test_mode, scan_en

            <------- 804 um -------> 100 um  <------- 804 um ------->

Each SRAM box includes its 10 um halo. ``pix_rx`` sits at the west end of the
central band next to the pixel pads, and ``res_fifo`` and ``res_tx`` at the east
end next to the result pads. The spine, about 100 um wide between the two
SRAMs of each row, carries the clock trunk and the few buses between the band
and the channels (pixel pairs, results, addresses and BIST control). The
asterisk marks the spine's centre, where the core clock trunk ends. In each
channel the bank ports sit along the SRAM pins and the lanes near the spine,
so a channel wire from a bank port to its lane is at most about 0.9 mm.

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn``. The result
port (``res_clk``, ``res_d0``, ``res_d1``, ``res_valid``) uses
``sg13g2_IOPadOut16mA`` and ``ring_out`` uses ``sg13g2_IOPadOut30mA``.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - signal ports
     - supply pads
   * - west
     - 21
     - pixel port, 18 of its 24 pads
     - VDD, VSS, IOVDD
   * - south
     - 18
     - ``core_clk`` as the first pad at the south-west corner, the other 6
       pixel pads next to it, ``ring_clk``, ``ring_in``, ``ring_out``,
       ``rst_n``, ``test_mode``, ``scan_en``
     - VDD x2, VSS x2, IOVSS
   * - east
     - 23
     - ``res_clk``, ``res_d0[17:0]``, ``res_valid``
     - VDD, VSS, IOVDD
   * - north
     - 22
     - ``res_d1[17:0]``, ``res_ready``
     - VDD, VSS, IOVSS

That is 84 pads, 70 for signals, ten for the core supply and four for the pad
ring. The order along each edge is set by the floorplan script in ``flow/``.
The 36 result data pads can switch together while the pad ring has only two
IOVSS pads (*Laager-SLD design review*, R17). We take the weakest pad that
meets the result budget at slow into the 5 pF board load. The transistor-level
run of the whole ring (``tests/sso``) gives these figures:

.. list-table::
   :header-rows: 1

   * - pad
     - Liberty delay into 5 pF at slow, rise / fall
     - transition at slow
     - data valid after ``res_clk`` at the pin, worst corner
     - IOVDD overshoot at fast
   * - 30 mA
     - 3.56 / 3.44 ns
     - 1.55 / 1.85 ns
     - 3.91 ns (fast, ringing near 300 MHz)
     - 1.99 V
   * - 16 mA
     - 3.43 / 3.25 ns
     - 2.08 / 2.02 ns
     - 0.46 ns
     - 1.04 V
   * - 4 mA
     - 5.33 / 5.29 ns
     - 7.22 ns
     - not run, the transition exceeds half the ``res_clk`` period
     -

Because ``res_clk`` leaves through the same pad type as the data, the output
budget sees only the difference between the pad's rise and fall delays, 0.18 ns
for 16 mA against 0.12 ns for 30 mA. The 16 mA pad therefore fits the 5.0 ns
output delay with 0.06 ns less margin than the 30 mA pad, damps the ringing and halves the overshoot,
so the result port uses it. ``ring_out`` runs at 20 MHz with a 22 ns budget and
keeps the 30 mA pad.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - registers
   * - ``core_clk``
     - pad at the south-west corner
     - 8.695 ns (``func``), 40 ns (``shift``)
     - 0.261 ns, 1.2 ns
     - SRAMs, lanes, sequencer, core sides of both FIFOs
   * - ``pix_clk``
     - pixel port pad, from the sensor
     - 10 ns
     - 0.30 ns
     - pixel capture, result side of ``res_fifo``, ``res_tx``
   * - ``res_clk``
     - output port, ``pix_clk`` forwarded
     - 10 ns
     - 0.30 ns
     - none (it times the result outputs)
   * - ``ring_clk``
     - pad on the south edge
     - 50 ns
     - 1.5 ns
     - ``ring_if`` and the ring side of ``regs``

Setup uncertainty is 3% of each period and hold uncertainty 0.05 ns. The three
input clocks are asynchronous to each other. Every crossing goes through a
synchronizer, a Gray pointer or a request and acknowledge toggle whose data
stays still while it crosses, and each crossing path is held to a maximum
delay of one core period (8.695 ns). The plan has no multicycle path.

There are two modes. In ``func`` ``test_mode`` is 0. In ``shift`` ``test_mode``
is 1 and ``core_clk`` runs at 25 MHz. Test clock muxes at the roots of the
``pix_clk`` and ``ring_clk`` trees then put every register on ``core_clk``, the
clock gates are held open and the reset synchronizers are bypassed. ``scan_en``
is left free in the constraints, so both shift and capture paths are timed.
The chip reads ``scan_en`` only through one AND gate with ``test_mode``
(``u_scan_enable``, behind the two pads), which drives every scan select and
the clock gates' test enable, so a high ``scan_en`` in function changes
nothing.

``res_clk`` is ``pix_clk`` forwarded through the same kind of 16 mA pad as the
results and from the same branch of the ``pix_clk`` tree as the ``res_tx``
output registers, so the pad delays cancel in the output budget. The
``pix_clk`` tree has a short branch at the west edge for the capture registers
of ``pix_rx``, whose hold against the 0 ns early bound of the pixel inputs
depends on a small tree latency, and a long branch across the central band to
``res_fifo`` and ``res_tx``.

Clock gates (``sg13g2_slgcp_1``, test enable from ``test_mode`` or the
qualified scan enable) sit on every bank, every lane and every ``res_fifo``
entry. A
bank's gate clocks its SRAM and its registers, and the SRAM's clock pin must
not be later than its read register's.

The core clock trunk runs from the corner pad to the centre of the spine on a
wide non-default rule (double width and spacing). It rises vertically on
TopMetal1 near the west side of the core, in grid columns clear of the supply
straps and west of the SRAM rows, and turns east on Metal5 in the central band, where no SRAM
lies below, so Metal5 over the SRAMs stays with the grid. At the spine centre
it branches to the two channels and the central band. The global router keeps
every net on Metal2 to Metal5, so after global routing the trunk's nets get
guides of their own (``flow/trunk_guides.tcl``): a via stack at each pin, the
vertical run on TopMetal1 and the horizontal run on Metal5. A vertical run
takes a 7.2 um column of the routing grid in which every TopMetal1 track
keeps the wide spacing from the straps, and consecutive trunk nets take
different columns (``runs/trunk-1.rst``). Detailed routing may use TopMetal1
only along the trunk.

The tree below the trunk is built by the flow's own script
(``flow/clock_tree.tcl``) ahead of the tool's tree builder, because the
builder balances the groups behind clock gates only coarsely. Every core clock
sink sees the same stages:

#. the input pad and five trunk buffers (``sg13g2_buf_16``), the last one at
   the spine centre;
#. three distribution levels, each buffer driving at most eight buffers of the
   level below. The upper buffers sit partway from their driver towards their
   loads, which evens the wire lengths as an H-tree would;
#. one node, which is either a clock gate or a buffer for a cluster of
   ungated registers. Every clock gate is cloned so that each copy serves one
   cluster of at most 32 of its registers within 250 um (width plus height).
   A decode lane's gate thus becomes about twenty gates beside its registers,
   and the 160 result buffer entries and the bank gates are cloned likewise;
#. one leaf buffer (``sg13g2_buf_4``) for at most eight sinks. The SRAM clock
   pins are sinks like the registers.

The Liberty fanout limit of 8 binds every stage. The ``pix_clk`` tree below
its test clock mux is built the same way, from a root buffer beside the mux,
and the mux is placed beside the ``pix_clk`` pad. The ``ring_clk`` tree is the
tool's.

After the tree, the wires of the distribution still differ in length, and a
clock gate is slower than a node buffer. A trim step measures the mean arrival
of each node's registers at the slow corner and puts one small buffer
(``sg13g2_buf_1``) per round ahead of the highest driver all of whose nodes
arrive more than 0.31 ns before the latest node. In test mode the two test
clock muxes take ``core_clk`` through two buffers from the trunk or
distribution net that brings their registers into the same window.

.. list-table::
   :header-rows: 1

   * - part of the core clock path
     - plan at slow
     - run3 at slow, placement estimates
   * - input pad
     - 0.3 ns
     - 0.14 ns
   * - trunk, about 2 mm on the wide rule
     - 0.9 ns
     - 0.98 ns (five buffers)
   * - distribution from the spine centre, three levels
     - 0.4 ns
     - 0.6 to 0.9 ns
   * - clock gate or node buffer
     - 0.25 ns
     - 0.2 to 0.45 ns
   * - leaf buffer
     - 1.2 ns for five levels with the above
     - 0.15 to 0.25 ns
   * - insertion delay from the pad
     - about 3.1 ns, limit 3.5 ns
     - 2.30 to 2.63 ns
   * - skew
     - limit 0.6 ns
     - 0.32 ns

The estimates at placement use the kit's clock wire resistance of 2.5 Ohm per
um, so the routed trunk on wide wires is faster than the table shows. The
tree is measured from the pad after every clock-tree run.

Resets
------

What ``rst_n`` and ``CONTROL.RESTART`` each clear, and the minimum reset
length, are given in *Laager-SLD interface*, section Resets. ``rst_n`` asserts
asynchronously in the core, pixel and ring domains at once and is released by
a two-stage synchronizer in each. A restart is a registered pulse from
``regs`` in the core domain. It asserts the reset of both sides of ``pix_rx``
together and asynchronously, each side is released through its own
synchronizer, and neither side takes data until both are out of reset. It
also clears ``frame_seq``, the lanes and the bank pipelines and aborts
``mbist``. It never reaches ``res_fifo``, ``res_tx`` or the window count, so the
port completes the current window and every owed window with source 0.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - figure to watch
   * - SRAM read, t to t+1
     - 8.695 - 0.261 = 8.434 ns, about 6.9 ns of it in the macro with derate
     - read register within about 100 um of its pin, SRAM clock no later than
       the read register's
   * - SRAM input hold
     - ``A_DIN`` needs 1.03 to 1.08 ns at slow, ``A_ADDR`` about 0.9 ns,
       against about 0.35 ns from a register at the pins, so about -0.75 ns
       of slack at slow and -0.30 ns at fast
     - ``A_BM`` and ``A_BIST_BM`` tied high, one or two delay cells on each
       other input (about 0.03 mm2), shared ahead of the fan-out where the
       value is common
   * - state update, t+1 to t+2
     - about 7.8 ns for two channel wires of up to 0.9 mm and the lane logic
     - bank select with the 12-bit compare and add under 3.5 ns at slow
   * - pixel input
     - 10 - 4.5 - 0.3 = 5.2 ns for pad and wire
     - input pad fall delay 0.7 to 1.3 ns at slow
   * - result output
     - 5.0 ns before the next ``res_clk`` edge, so 10 - 5.0 - 0.3 = 4.7 ns for
       clock-to-output and the wire difference
     - data and ``res_clk`` through matched pads, hold at the pins at fast
   * - ``res_ready``
     - asynchronous, two-stage synchronizer on ``pix_clk``, ready latency
       N = 4
     - round trip through the pads about 4.8 ns at slow
   * - ring input and output
     - 22 ns against ``ring_clk``, 50 - 22 - 1.5 = 26.5 ns left each way
     - none
   * - ``rst_n``
     - 3.5 ns against ``core_clk``, 8.695 - 3.5 - 0.261 = 4.93 ns to the
       core reset synchronizer
     - release in the pixel and ring domains through their own
       synchronizers

We don't time ``res_ready`` as a synchronous input. At the slow corner the
forwarded clock leaves through a 3.5 ns output pad and ``res_ready`` returns
through an input pad of up to 1.3 ns, so the pads alone take about 4.8 ns, and
a receiver that needs 5 ns of setup on the results has less than about 4.5 ns
to turn ready around. The synchronizer gives the latency instead. When
``res_ready`` is low at ``res_clk`` edge ``e``, it reaches the first stage
about 4.8 ns after ``pix_clk`` edge ``e`` plus the board delay, and is caught
at edge ``e+1``, or at ``e+2`` when the first stage resolves late. In that late
case the second stage has it at ``e+3``, ``res_tx`` launches its first pair
without ``res_valid`` at ``e+4``, and the receiver captures that pair at
``res_clk`` edge ``e+5``. The pairs captured at edges ``e+1`` to ``e+4`` can
therefore still be valid, so N = 4.

Power grid
----------

The grid is a TopMetal1 and TopMetal2 ring and mesh fed from the ten core
supply pads, five VDD and five VSS, spread over all four edges. Each pad joins
the 10 um ring through a strap of at most 30 um on TopMetal1 or TopMetal2.
TopMetal1 straps run vertically, 4 um wide, one of each net every 30 um, and
TopMetal2 straps run horizontally, 4 um wide, one of each net every 60 um.
Where a TopMetal1 strap crosses a Metal1 rail of its net, a via stack of four
cuts on each of Via1 to Via4 and TopVia1 joins them. Over each SRAM, Metal5
straps cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and connect up to TopMetal1. TopMetal2 lines wider than 5 um keep
5 um apart where they run side by side for over 50 um (the kit's rule TM2.bR),
in the ring and the straps too.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - static IR drop, each rail
     - 2% at 1.25 times the decode-pass power, so 1.6% at 1.0 times
   * - supply current density, every segment and via from pad to cell rail
       and SRAM pin
     - 60% of the technology LEF's ``DCCURRENTDENSITY AVERAGE``

The design is one flat level, so the whole IR drop budget belongs to it. The
workload is the testbench's sustained run over its last decode pass, with
every bank read and cleared, both decode lanes active and the result bus
toggling. Its activity gives the power for both reports, and the reports name
the workload and the ten supply pads.

The current limits at 60% of the LEF are these:

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - 60%
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um, so 0.264 mA on a 0.44 um rail
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
   * - TopMetal1, TopMetal2
     - 15 and 16 mA/um
     - 9 and 9.6 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA a cut
   * - TopVia1, TopVia2
     - 1.4 and 10 mA a cut
     - 0.84 and 6 mA a cut

Currents at 1.25 times the decode-pass power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We size the grid with the project's own power figure of ``route-2``, which
propagates the RTL activity through the gates and is above sign-off's (193 mW
against 153 mW on the core rails at 1.0 times). At 1.25 times that is 242 mW,
so 201 mA flow into VDD and out of VSS.

A Metal1 rail feeds the half rows on either side of it. A cell's current goes
to the two via stacks around it in inverse ratio to its distance from them, so
the largest rail current sits at a stack and is at most the load of one stack
pitch. The densest loads in ``route-2`` are the clusters of clock buffers
(``sg13g2_buf_16`` of the lane clocks and the balance chains) and the decode
lanes' CORDIC and fusion rows. Their heaviest 30 um of rail draw 0.22 mA, and
the heaviest share that reaches one stack is 0.19 mA with stacks 60 um apart
and 0.17 mA with stacks 30 um apart.

Neighbouring stacks of a rail also sit at different potentials, because the
mesh above them carries the pads' current, and the rail then carries part of
it between them. The steepest TopMetal2 mesh strap of ``route-2`` carried
5.3 mA/um, which drops 0.077 mV per um. Between stacks 60 um apart with ten
cuts a layer (9 ohm a stack) and 18.4 ohm of rail that drives 0.13 mA. With
stacks 30 um apart and four cuts a layer (21 ohm a stack) it drives 0.045 mA.

.. list-table::
   :header-rows: 1

   * - item
     - ``route-2`` grid, stacks 60 um apart, ten cuts
     - this grid, stacks 30 um apart, four cuts
   * - worst rail current from the cells' own load
     - 0.19 mA
     - 0.17 mA
   * - current between neighbouring stacks
     - 0.13 mA
     - 0.045 mA
   * - worst Metal1 rail
     - 0.32 mA, 120% of the derated limit
     - 0.22 mA, 81%
   * - worst stack, per Via1 to Via4 cut
     - 0.44 mA over 10, 0.044 mA (18%)
     - 0.23 mA over 4, 0.058 mA (24%)
   * - worst stack, per TopVia1 cut
     - 0.44 mA over 4, 0.11 mA (13%)
     - 0.23 mA over 4, 0.058 mA (7%)

A stack's four cuts on Via1 to Via4 leave pads of 1.43 um on Metal2 to Metal4,
which block three routing tracks where the ten-cut stacks blocked eight. With
twice the stacks the grid therefore takes about 10% of the vertical Metal2 and
Metal4 tracks, against 13% before, and global routing keeps the room that gave
19% usage without overflow.

The ten pads share the 201 mA of each rail unevenly, because the load is
heaviest in the channels and the central band. Even if one pad took the
whole rail, its 30 um strap would carry 6.7 mA/um, within the 9 mA/um of
TopMetal1 and the 9.6 mA/um of TopMetal2 at 60%. The VSS straps on TopMetal1
at the north and south pads are 16 um wide, because they keep 5 um from the
TopMetal1 straps of VDD, and carry 144 mA at 60%. The 10 um ring carries
90 mA on TopMetal1 and 96 mA on TopMetal2, and takes a pad's current in two
directions. The smallest TopVia2 array of a strap has 30 cuts, or 180 mA.
The ring beside the busiest pads is therefore the upper layer with the least
margin.

The IR drop is mostly in the mesh between the pads and the decode lanes. The
doubled TopMetal1 lowers it, and ``runs/power-grid.rst`` gives the figures of
each run.

Checking the grid
~~~~~~~~~~~~~~~~~

``scripts/check_power_grid.py`` solves each rail with ``analyze_power_grid``
fed only at the pad straps, and judges every wire and via from the straps down
to the rails and the SRAM pins. It writes a report with the workload, the pads
and their currents, the IR drop and the worst density on each layer, and an IR
drop map.

The solver's own currents on Metal1 are not used, because its rail segments
carry currents that break Kirchhoff's current law. With one 0.22 mA load on the whole VSS grid it
showed 0.35 mA on that load's rail, stacks carrying 0.6 mA in all and pad
pins at twice the load's potential. The check judges each rail and its
stacks from the cells' currents instead, split by distance as above, and adds
the current between neighbouring stacks from the steepest TopMetal2 mesh strap
of the same solution.

Test
----

Full scan has 16 chains. The scan inputs share the ``pix_d0`` and ``pix_d1``
pads and the scan outputs share the ``res_d0`` pads (*Laager-SLD interface*,
section Ports), so scan adds no pads. No chain ends on the first stage of
a synchronizer.

Memory BIST runs March C- on all eight banks at once through each macro's
``A_BIST_*`` port. Each bank port makes its own data pattern and compares its
own read data, so only a few control wires run from ``mbist`` to the banks.
``A_BIST_EN`` changes only with every bank's enables low for a cycle on each
side, as the macro's datasheet requires (section Operation Tables). A scan
flush through every chain and a BIST run are both simulated on the final
netlist.

Sign-off set-up
---------------

The sign-off is the ``signoff`` command on ``signoff/laager.toml``, which
includes the locked limits in ``signoff/laager.limits.toml`` and adds the
modes ``func`` and ``shift``, the pad libraries per corner, the SRAM macro, the
output pads' pad pins under ``[[timing.macro_pin]]`` (the 5 pF board load is
above their Liberty max_capacitance but inside their delay tables) and the
power workload. The sustained run prints ``FIGURE decode_cycles``, ``FIGURE
decode_lanes`` and ``FIGURE result_fifo_peak``, and the goal holds the product
of the first two to 2,056. CI runs the command with ``--only
lock,design,bench`` and with ``--early`` on the placed design, and ``make
signoff`` runs all of it, with the scripts below, from a clean checkout.

The project's own scripts cover what the command doesn't measure. Until a
script passes, its key stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - key
     - measures
   * - ``clock_insertion``
     - core clock insertion delay from the pad, at most 3.5 ns
   * - ``clock_skew``
     - core clock skew, at most 0.6 ns
   * - ``ir_drop_125``
     - static IR drop of each rail at 1.25 times the decode-pass power
   * - ``supply_em``
     - worst supply current density against 60% of the LEF limit
   * - ``utilization``
     - cell area against 52% of the free core area
   * - ``tm2_spacing``
     - rule TM2.bR on TopMetal2, straps and ring included
   * - ``scan_flush``
     - a flush through every chain on the final netlist
   * - ``reset_x``
     - no control output unknown after reset, four-state simulation
   * - ``floorplan_rules``
     - pad sides and counts, macro orientation, halos and routing layers
   * - ``signal_layers``
     - routed layers of the final database: signals on Metal1 to Metal5, the
       trunk's nets up to TopMetal1

Release 1.1 ECO
---------------

Release 1.1 adds ``FUSION.REJECT`` and ``CHIP_ID`` 0x51D1 (the Laager-SLD
interface, section *Release 1.1: fusion with rejection*) as a functional ECO
on release 1.0's final routed database. Release 1.0's RTL, bench, vectors
and scripts stay as they are, so ``make`` still rebuilds 1.0 exactly. The
change lives in ``eco/``:

- ``eco1.patch`` changes the RTL, the reference model, its vectors and the
  testbench. ``make eco1-src`` applies it to a copy of the checkout in
  ``build/eco1/src``, where the 1.1 bench, coverage and mutants run and
  from where 1.1 is signed off (``signoff/laager_eco1.toml``).
- The patched RTL is synthesized with 1.0's settings into
  ``build/eco1/synth``. It is the reference for ``equiv`` and the source of
  the cone counts below. Nothing of it is placed.
- ``eco1.tcl`` is the ECO stage. It starts from 1.0's ``6_final.odb`` with
  sign-off's extraction of it, and changes only what the patch changes.

We patch by name rather than copy cones. A changed register keeps its old
next-state logic, and a few gates combine the old next state with register
outputs into the new one. With ``REJECT`` the lane's result register takes
``D & ~kill``, where ``kill`` is ``REJECT & valid_a & valid_b`` and the old
next state's source bits not both 1 (the pixel did not average). The ring
side's ``write_request``, ``command`` and ``ring_overrun`` take the
accepted and refused ``FUSION`` writes, and bit 0 of the read shift register
takes ``CHIP_ID`` bit 0 and ``REJECT``. The four new registers load through
a mux that shares the select of ``AGREE_TOLERANCE`` bit 0 of the same copy.
That costs 73 cells where copying the changed registers' fan-in cones
would bring in about 1,700. ``scripts/eco_cones.py`` counts the cones in
both synthesized netlists, and ``eco/eco1_registers.txt`` lists the
registers that it compares.

The stage also moves signal nets off TopMetal1. Release 1.0's router laid
``u_core.bank_address[5]`` on TopMetal1 for 580 um, in the corridor left open
for the clock trunk, against the rule that keeps signals on Metal1 to
Metal5. The ECO closes TopMetal1 over the core but for the trunk's own
columns, lets the global router use only Metal2 to Metal5, and routes such
nets again. The project's ``signal_layers`` check finds the net in release
1.0, which stays as it was, and none in 1.1.

Each new register takes clock, reset and scan enable from a register of its
own domain that has room on those nets under the fanout limit of 8, and
follows that register in its scan chain, ahead of a register of the same
run, so no chain gains a domain change or a lockup latch. New cells start at
the middle of what they connect to, every start cell is locked during
detailed placement, and only the nets whose pins changed are routed again.
The stage then repairs antennas, puts the fillers back and writes the scan
chain reports with the new registers for the scan flush.

``[frozen]`` in ``signoff/laager_eco1.toml`` holds ports, pins, pin order,
outline, placement and the clock tree to the start. Its goals bound the
cells added, removed and resized by the cone counts, and setup and hold at
every corner and mode to 2% of the period below release 1.0's figures.

The files of this section are kept at release 1.1's commit, 7277869. The
working tree builds revision 2.0, which carries the change in its RTL.

Revision 2.0
------------

Revision 2.0 is the chip's all-layer revision. It takes release 1.1's function
into the RTL, gives every ``CHIP_ID`` bit a tie cell of its own, adds spare
cells for later metal-only changes, takes the worst setup path of 1.x out of
the result buffer's write select, and changes the flow where 1.x needed its
last ECO to close. The working tree builds 2.0 only. Releases 1.0 (run
``route-7``, commit 46db110) and 1.1 (run ``eco1-4``, commit 7277869) are
signed off and are rebuilt from their own commits, with the commands in the
README's table of releases.

What stays
~~~~~~~~~~

The package and everything that the board sees stay as in 1.0. That is the
die of 2,510 x 2,680 um and the core of 1,779.84 x 1,939.14 um at
(365.28, 370.44), the 84-pad ring with its pad map and the order of the pads
along each edge, the ten core and four pad-ring supply pads, the SRAM
placement in four rows of two, and the timing of every port. The locked
limits in ``signoff/laager.limits.toml`` and every target of this plan stay as
well. No limit, uncertainty, derate or port budget is eased.

Function
~~~~~~~~

2.0 has release 1.1's function, with ``FUSION.REJECT`` at 0x06 (*Laager-SLD
interface*, section *Release 1.1: fusion with rejection*). ECO 1's patch is
applied to the RTL, the reference model, the vectors and the testbench, so the
four ``REJECT`` registers are synthesized, placed and stitched into the chains
like every other register, and the 73 cells that ECO 1 placed by name are
gone. ``CHIP_ID`` is 0x51D2 and ``CONFIG`` is unchanged.

CHIP_ID
~~~~~~~

Each of the 16 ``CHIP_ID`` bits is driven by its own kit tie cell,
``sg13g2_tiehi`` for a 1 and ``sg13g2_tielo`` for a 0, in module ``chip_id``
(instance ``u_chip_id`` in the register file ``regs``). For 0x51D2 these are
seven ``sg13g2_tiehi`` cells (bits 1, 4, 6, 7, 8, 12 and 14) and nine
``sg13g2_tielo`` cells. They carry ``(* keep *)`` through synthesis, so the
value is not folded into the read mux. The flow marks them ``dont_touch``
ahead of the floorplan's tie repair, so neither that repair nor a later one
merges or renames them. Each tie drives the read-logic input of its bit and is
placed beside the register file's read logic.

A metal-only revision flips a bit with one connection. The read logic's input
of that bit moves from its own tie to the nearest tie of the other value,
which is another ``CHIP_ID`` bit's tie a few microns away or the tie of a
spare group. For example, 0x51D3 differs from 0x51D2 in bit 0 alone, so the
read input of bit 0 moves from its ``sg13g2_tielo`` to the ``sg13g2_tiehi`` of
bit 1, which then drives two inputs.

Write select of the result buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of 1.0 and 1.1 (sign-off of ``route-7``, mode ``func``,
slow corner, +0.128 ns) started at ``u_core.u_result_window.ahead[0]``. It ran
through the compare ``ahead == 0`` to ``pass_ready``, ``zero_write`` and
``write_valid``, into the result buffer's ``write_enable``, and through the
decode ``write_enable & (write_index == entry)`` of each of the 160 entries
to the ``GATE`` pins of that entry's cloned clock gates. The data took 6.8 ns
of the 8.695 ns period. Its last gate, a ``sg13g2_nor2_1``, drove 134 fF of
``GATE`` pins at a 1.72 ns transition and took 1.48 ns by itself.

2.0 takes both compares off the path with registers that hold their result a
cycle ahead:

- ``result_window`` keeps ``ahead == 0`` as the flag register
  ``ahead_zero``. It loads in the same cycles as ``ahead``, with the value
  that the new ``ahead`` gives, and ``pass_ready`` is ``pending`` AND
  ``ahead_zero``.
- ``res_fifo`` keeps the decode of ``write_index`` as two registered one-hot
  selects, ``write_row`` of 10 bits and ``write_column`` of 16
  (160 = 10 x 16), where entry ``16 r + c`` has row ``r`` and column ``c``.
  Both load the decode of the next index on the edge that advances the write
  pointer, and reset to entry 0 with it. Each entry's clock-gate enable is
  ``write_enable`` AND its row AND its column.

The one-lane build stays an RTL and bench option of 2.0, since its logic would
fill only about 29% of the free area of 2.0's package. Its result buffer of 16
entries has one row of 16 columns.

From a register to a ``GATE`` pin the path is then the few gates of
``write_valid`` and ``write_enable``, the buffer tree of ``write_enable`` and
one three-input AND per entry. A one-hot select of all 160 entries would do
the same with 160 scan flip-flops, about 10,200 um2, which the utilization
can't take beside the spare cells (below). The 26 row and column registers
take about 1,700 um2.

Neither register needs a timing exception, since each holds exactly the value
of the logic that it replaces. RTL assertions check that in every cycle out
of reset: ``ahead_zero`` equals ``ahead == 0``, and ``write_row`` and
``write_column`` equal the one-hot decode of ``write_index``. The bench runs
both at an almost-full result buffer, through its last entries and across the
wrap from entry 159 to entry 0. The result buffer's behaviour at its ports
does not change (*Laager-SLD interface*, section *Revision 2.0*).

Spare cells
~~~~~~~~~~~

A metal-only revision can use only the cells that are already on the die, so
2.0 carries groups of spare cells on a grid over the standard-cell area. The
mix of a group follows the changes that a metal-only revision of this chip
meets:

.. list-table::
   :header-rows: 1

   * - change
     - spare cells in each group
   * - a new state bit
     - one register, ``sg13g2_dfrbpq_1``
   * - a term in a register's next state (hold, set, clear, toggle)
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
   * - a decode term of an address or a state
     - two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``
   * - a mux select, such as a register's load or a read-mux input
     - ``sg13g2_mux2_1``
   * - an enable or a polarity
     - two ``sg13g2_inv_1``
   * - a connection to a group further away
     - ``sg13g2_buf_2``
   * - a constant
     - the group's ``sg13g2_tiehi`` and ``sg13g2_tielo``

The tie cells also tie every spare input, and the outputs stay open. A group
has 25 inputs, and each tie drives at most eight of them (the Liberty's
fanout limit), so a group has two ``sg13g2_tiehi`` and two ``sg13g2_tielo``.
The inputs of the NAND, AND-OR and OR-AND gates are tied high and the others
low, which leaves a free load on a tie of each value for a constant that a
change takes.

The spare register has ``RESET_B`` and ``D`` tied low, and its ``CLK`` is a
sink of the ungated core clock. It is held in reset with ``Q`` at 0, so it
gives no unknown in the four-state reset check, and it draws only clock power
until a change uses it. It is a plain flip-flop in no scan chain, because a
metal-only change would not stitch a chain again. The floorplan rules and the
scan flush count the registers outside the chains, so a used spare register
shows there as one more. The clock checks count the spare registers with the
other core sinks.

Most of the core's leaves sit behind a clock gate (2,036 of 2,184 in 1.0), and
a register hooked to a gated leaf loads only when that gate opens. An ungated
leaf with room can be far from a group (up to 662 um in ``rel20-2``), well
beyond the 240 um or so of Metal2 that a ``CLK`` pin takes before the antenna
rule binds. So the spare register is clocked from the start, and a change
never has to bring a clock to it. A change that extends an ungated core
register uses the spare register as it is. A change that extends a register
behind a clock gate turns the gate's enable into a load enable. The group's
``sg13g2_mux2_1`` goes ahead of ``D`` with ``Q`` fed back, and its select
takes the enable net of that gate (the net on the gate's ``GATE`` pin), so
that ``D = enable ? new : Q``. The register then loads exactly when the gated
registers do. Only a change in another clock domain moves ``CLK``, to a leaf
of the pixel or ring tree with room under the fanout limit of 8, and it must
then mend the antenna as described below.

A used spare register also gets its reset. ``RESET_B`` leaves the group's tie
and joins a reset driver of the register's domain with room under the limit
(in 1.0, 98 of the 194 drivers of ``RESET_B`` pins already drive eight). The
domain's reset is the one that the new register must clear on: the core
reset, the ring reset, ``pix_rst_n`` for the pixel side, or the receiver's
reset where the register must also clear at ``RESTART``. Until then the
register stays in reset, so a change that forgets the reset reads 0 in
simulation and in the four-state reset check.

``flow/spares.tcl`` creates the groups after global placement, from the
``POST_GLOBAL_PLACE`` hook after scan stitching. A group's cells take legal
sites in three placement rows round its grid point and are fixed there, and
detailed placement legalises the other cells round them. Every spare,
register included, is ``dont_touch``, so no later stage removes, resizes or
reconnects it. Placement leaves the spare register's ``CLK`` on the group's
``sg13g2_tielo``. At the tree stage ``flow/clock_tree.tcl`` clears
``dont_touch`` on the spare registers, moves ``CLK`` to the core clock's pad
net with the other ungated sinks, builds the tree, and sets ``dont_touch``
again. Each spare register thus gets a leaf like any other register and is
balanced by the tree stage's and the ECO's trim. The stock tree builder, which
stops at a ``dont_touch`` register (ODB-0370), sees only the ``ring_clk``
nets.

We set the number of groups by reach. Every core register must have a spare
of each type within 350 um, Manhattan distance. Since each group holds every
type, that is the distance from each register to its nearest group. A wire of
350 um on Metal2 or Metal3 adds about 0.1 ns at the slow corner, and the reach
is what the utilization leaves room for (below). 250 um would take 40 groups,
7,110 um2, which 2.0's package can't hold. The grid is laid out for 340 um from
a group's centre, which leaves 10 um for the group's own extent. The channels
and the central band carry it across their full width, spine included:

.. list-table::
   :header-rows: 1

   * - part, clear of the SRAM halos
     - size
     - groups
     - farthest point from a group's centre
   * - channel 0, channel 1
     - 1,779.84 x 300 um each
     - one row of 5 along the middle, 356 um apart
     - 150 + 178 = 328 um
   * - central band
     - 1,779.84 x 514 um
     - two staggered rows of 4 and 5, 445 um apart in a row
     - at most 340 um, by the grid's construction

A strip beside an SRAM row, in the spine or between an SRAM and the core
edge, gets a group of its own only where it holds a register beyond the reach
of the bands' groups. A strip is at most 80 x 211 um with its halos, so one
group reaches all of it. In 2.0's trial placement four strips held such
registers, which gives 10 + 9 + 4 = 23 groups. The count is a result of each
placement and goes in ``runs/``.

A group's logic cells take 39.36 um of a row (148.8 um2), and four ties add
29.0 um2, so 23 groups take about 4,090 um2, 0.19% of the 2,123,388 um2 of
free core area. The spares count in the placement-stage utilization, which
must still round to 52%, that is stay below 52.5% or 1,114,779 um2. The room
is small, so the budget is kept from 2.0's own figures (the trial placement
``dev-1`` of 2.0's RTL):

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - 1.0 placed (``route-7``, ``3_place.odb``)
     - 1,104,019
   * - 2.0 after global placement and scan, before the spares
     - 1,111,313
   * - 23 spare groups
     - +4,090
   * - after the placement repair
     - 1,116,237 (52.57%)
   * - area recovered at placement
     - -3,014

Placement therefore ends with an area recovery (``repair_timing
-recover_power``) that downsizes cells on paths with setup slack to spare,
after the repair for setup. On 1.0's placed database it recovered about
2,600 um2 for 0.04 ns of the worst slack at placement, and in 2.0's trial
placement 3,014 um2. The flow log gives the
placed area before and after the spares and after the recovery, and
``utilization`` judges the result on ``3_place.odb``. Buffers for the nets
that cross an SRAM row are added after global routing, so they don't count
here.

The project's own checks gain one script for this:

.. list-table::
   :header-rows: 1

   * - key
     - measures
   * - ``spare_cells``
     - spares by type and group, each placed, the gates and ties
       ``dont_touch``, every spare register clocked from an ungated core leaf
       (each one's leaf and its distance, and their clock power from
       sign-off's power table) with ``RESET_B`` and ``D`` tied low, inputs
       tied within the fanout limit
       and outputs open for the spares that no change has used, the farthest
       core register from a spare of each type against 350 um, and the
       ``CHIP_ID`` value read through the 16 ties against the specified value,
       each tie ``dont_touch`` and within the fanout limit

ECO 1 as a worked example
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 added 73 cells for ``FUSION.REJECT``. Had it been a metal-only change
on a die with these spares, its parts would have found these cells:

.. list-table::
   :header-rows: 1

   * - part of ECO 1
     - cells
     - what the spares offer
   * - the four ``REJECT`` registers
     - 4 ``sg13g2_sdfrbpq_1``
     - the register of four groups, outside the chains
   * - their load muxes
     - 4 ``sg13g2_mux2_1``
     - the mux of the same groups
   * - next-state terms of ``write_request``, ``command``, ``ring_overrun``
       and ``read_shift[0]``
     - 7 (XOR, four NOR with an inverted input, OR, AND-OR)
     - the AND-OR, OR-AND and XOR, with inverters
   * - decode terms of addresses 0x00 and 0x06, the write handshake and the
       read load
     - 14, of up to four inputs
     - NAND, NOR and inverters, two or three of them for a term of three or
       four inputs
   * - the result kill, 18 bits in each lane
     - 44 (2 NAND, 6 four-input AND, 36 NOR with an inverted input)
     - none near enough, since every bit needs about two spare gates

The first four parts are 29 cells around the register file, the sequencer and
lane 0, with about 42 two-input gates once the wider terms are split, four XOR
and three muxes in the register file's part alone. A group holds two NAND,
two NOR, an AND-OR and an OR-AND gate besides its XOR and mux, so the 42 gates
would take the spares of about seven groups, where the register file has one
or two groups within reach. Reach is
therefore the rule for a single term near any register, not
for a whole function. The result kill does not fit at all, because it puts a
gate on every bit of a bus, and each lane would need about 40 spare gates
beside it. A change of that kind needs a narrower point in the netlist, such
as one enable that the bus already shares, or else a base-layer revision.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change may alter the masks of Metal1 to Metal5, TopMetal1 and
TopMetal2 and of the vias between them (Via1 to Via4, TopVia1 and TopVia2).
The base layers (Activ, GatPoly, the wells and implants, and Cont) stay as
they are, their fill included. Every spare and tie has its pins on Metal1, so
each connection that a change makes is drawn on Metal1 and above.

The next change of 2.0 follows the ECO rule of this plan. It is a script in
``eco/`` on 2.0's final routed database, with any RTL or test change as a
patch in ``eco/`` that ``make`` applies to a copy of the checkout, and it has
its own sign-off configuration with the same locked limits, a ``[frozen]``
table and goals. As a metal-only change it adds no cell but uses spares. It
clears ``dont_touch`` on each spare that it uses, since OpenROAD refuses to
connect a pin of a ``dont_touch`` cell (ODB-0369, ODB-0370), and it mends
antennas with jumpers (``repair_antennas -jumper_only``) or by taking a wire
up a layer near the gate, never with a diode, which is a base-layer cell. A
spare register's ``CLK`` has a gate area of 0.2418 um2, so at the cumulative
ratio of 200 only about 240 um of Metal2 may join it before a diffusion does.
``[frozen]`` keeps the ports, pins, pin order, outline, placement and base
layers of 2.0's database, and lists the spares that the change uses (and the
clock tree, where it uses a spare register) as exceptions with their reason.
The goals hold cells added, removed, resized and moved at 0, and setup and
hold at every corner and mode to within 2% of the period below 2.0's figures.

Flow
~~~~

2.0 changes the flow where 1.x needed its ECO on sign-off's extraction:

- The data transition is bounded at 1.263 ns in the flow's constraints
  (``constraints/laager_flow.sdc``) once the tree is built. The slow Liberty
  characterizes input transitions from 0.019 to 2.507 ns in steps that double,
  so its last step alone spans 1.24 ns, and 1.x's 1.72 ns edge fell inside
  it. The bound is the index below that step, and repair keeps the flow's
  slew margin under it. Placement keeps the Liberty's limit, since the bound
  added 270 buffers there (3,956 um2), which the utilization has no room for.
  Sign-off's constraints are unchanged. The ECO's own repairs hold the same
  bound, which it reads from the flow's constraints, and a routed net that
  meets the bound as extracted keeps its wires even inside the slew margin.
- The tree stage clocks the spare registers (section *Spare cells*), splits
  a node whose sinks would need more than eight leaves of 200 um or less,
  and never puts sinks from either side of an SRAM row on one node or leaf.
  A register pair across ``u_bank_b3`` under one gate clone gave 205 fF of
  wire round the SRAM and 0.7 ns of extra latency at global routing in
  ``dev-4``, and as one leaf it had given ``rel20-2``'s clock-pin slew miss.
- After the tree and after global routing, ``flow/mode_report.tcl`` times
  ``rst_n``'s recovery and removal in each of sign-off's modes at both
  corners and stops the flow on a removal miss. ``rel20-2``'s miss of
  0.150 ns in shift first showed at global routing, where a detour buffer
  had sped up ``rst_n``'s net.
- Nets that cross an SRAM row are buffered after global routing. The
  global-route hook sets the routing layers' resistance and capacitance to
  figures fitted to sign-off's extraction of 1.0 (the platform's figures gave
  Metal5 half its extracted capacitance and put the edges of detouring nets
  up to 40% too fast), finds the nets with a pin on each side of a row, and
  gives each one over a slew or capacitance limit a buffer at its driver,
  sized by its load (``flow/detour_buffers.tcl``). The flow log counts the
  crossing nets and those over a limit after placement, the tree and global
  routing. In 1.x only the ECO on sign-off's extraction found them, with 94
  strong buffers in the release.
- TopMetal1 is closed to signals from the first detailed route, except in
  the clock trunk's own columns (its guides widened by half the wide rule's
  width plus its spacing), and the ECO closes it again before it routes and
  stops if a signal net is left there. 1.0's stray net came from its ECO.
- The ECO and the final report time each mode of sign-off at each corner as
  a mode of its own, with ``laager_func.sdc`` and ``laager_shift.sdc`` and
  ``test_mode`` by case analysis. The flow's constraints leave ``test_mode``
  free, so ``core_clk`` reached the pixel side through the test clock mux at
  the functional period, and that gave 1.0's ECO its -0.259 ns. Both
  corners in one mode also gave ``res_clk`` the slow corner's latency at the
  fast corner. The final report reads the flow's extraction scaled by 1.12
  and 0.88 in capacitance, as sign-off does, and agreed with sign-off to
  under 1 ps on 1.0's database. The ECO repairs on sign-off's modes too.
- The ECO trims the core clock tree on sign-off's extraction. It resizes
  buffers below the spine centre from the leaves up, into a 0.42 ns window
  placed to hold the most sinks, puts back a downsized buffer whose sinks
  would then be over 0.18 ns of slew, and undoes a round that widens the
  skew. On 1.0's database it took the skew from 0.506 to 0.379 ns, against
  the aim of 0.45 ns, for 8 ps of setup. The limit of 0.6 ns stands. On
  the first layout of 2.0.2 the first round at 0.42 ns moved 108 buffers
  and widened the skew, and the database missed the limit, so the trim now
  runs from the routed tree with windows of 0.42, 0.48, 0.54 and 0.60 ns
  and keeps the one that leaves the narrowest skew.
- Sign-off extracts the ECO's result, and where its slack check still fails
  an item, a second round repairs on that extraction. The first round
  judges the nets that it changes on placement estimates, and in
  ``check20-1`` two scan inputs whose capture clock it had resized missed
  hold at fast by 0.023 ns once routed, where the round had seen +0.050 ns.

ECO 1's files
~~~~~~~~~~~~~

ECO 1's files leave the working tree: ``eco/eco1.patch``, which is now
applied, ``eco/eco1.mk``, ``eco/eco1.tcl``, ``eco/eco1_registers.txt`` and
``signoff/laager_eco1.toml``. They stay at release 1.1's commit, 7277869,
from which run ``eco1-4`` signed 1.1 off, and section *Release 1.1 ECO*
describes them as they are there. ``make`` and ``make signoff`` in the working
tree build and sign off 2.0 alone.
