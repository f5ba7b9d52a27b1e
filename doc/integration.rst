Laager-SLD integration notes
============================

Laager-SLD sits between the image sensor and the result receiver of the camera
head. The sensor drives the pixel port on the west edge with its own 100 MHz
pixel clock, the chip decodes each 30-frame sequence with its 115 MHz core
clock, and the results leave on the east and north edges with the pixel clock
forwarded beside them. Configuration and status go over the register ring
that the head's other chips share. The die is 2,510 x 2,680 um with 84 pads,
on IHP SG13G2 with a 1.2 V core and 3.3 V pads. What the ports and registers
do is specified in *Laager-SLD interface*.

Board connections
-----------------

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn``.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - output pad
     - connected to
   * - ``pix_clk``, ``pix_d0[9:0]``, ``pix_d1[9:0]``, ``pix_fval``,
       ``pix_lval``, ``pix_sstart``
     - west, six data pads at the west end of the south edge
     -
     - image sensor
   * - ``res_clk``, ``res_d0[17:0]``, ``res_valid``
     - east
     - 16 mA
     - result receiver
   * - ``res_d1[17:0]``, ``res_ready``
     - north
     - 16 mA
     - result receiver
   * - ``core_clk``
     - south, first pad at the south-west corner
     -
     - 115 MHz core clock source, test clock in scan shift
   * - ``ring_clk``, ``ring_in``, ``ring_out``
     - south
     - 30 mA
     - register ring
   * - ``rst_n``
     - south
     -
     - reset source on ``core_clk``
   * - ``test_mode``, ``scan_en``
     - south
     -
     - tied low in the head, driven by the tester in scan test

Each output is timed into a 5 pF load at the package pin, which is the board
load that the specification gives. That load lies above the pads' own Liberty
limit (2.10 pF for 16 mA and 2.63 pF for 30 mA at the slow corner) but inside
their delay tables. A heavier load has not been timed.

The timing assumes that every input is driven from a low impedance, like a
CMOS output on a short trace. The transistor-level simulation of the pad ring
(*Result pads switching together*, section Verdict) shows that such an input
does not move when the result port switches, but an input held only through a
10 kOhm resistor has no margin left at the fast corner. ``test_mode`` and
``scan_en`` must therefore be tied directly to ground or driven, never pulled
down through a resistor.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - direction
     - frequency
     - relation
   * - ``core_clk``
     - in
     - 115 MHz (8.695 ns), 25 MHz (40 ns) in scan shift
     - asynchronous to the others
   * - ``pix_clk``
     - in
     - 100 MHz, from the sensor
     - asynchronous
   * - ``ring_clk``
     - in
     - 20 MHz, shared by the ring
     - asynchronous
   * - ``res_clk``
     - out
     - 100 MHz
     - ``pix_clk`` forwarded

The three input clocks need no frequency or phase relation to each other.
Timing allows 3% of each period for setup uncertainty and 50 ps for hold, and
the board's clock jitter at the pins must stay within that. The core clock
enters at the south-west corner, where the previous part's board has it, and
its trunk runs from that pad into the core.

``res_clk`` is taken from the ``pix_clk`` input pad and leaves through a 16 mA
output pad, so it runs whenever ``pix_clk`` runs, in reset and in test mode
too. In
test mode ``pix_clk`` and ``ring_clk`` are not used, since every register runs
on ``core_clk``.

Port timing
-----------

Every port is timed at the pins against its clock at the pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - at the pins
   * - pixel port
     - ``pix_clk`` rise
     - valid from 4.5 ns after the edge until the next edge
   * - ``res_d0``, ``res_d1``, ``res_valid``
     - ``res_clk`` rise
     - valid from 5.0 ns before the edge until the edge
   * - ``ring_in``
     - ``ring_clk`` rise
     - valid from 22 ns after the edge until the next edge
   * - ``ring_out``
     - ``ring_clk`` rise
     - valid from 22 ns before the edge until the edge
   * - ``rst_n``
     - ``core_clk`` rise
     - changes only between 0 and 3.5 ns after the edge
   * - ``res_ready``
     - none
     - asynchronous, synchronized to ``pix_clk``

The result registers launch on the rising edge of ``pix_clk``, and the same
edge leaves on ``res_clk``, so the receiver captures the results on the rising
edge of ``res_clk``. Its setup time and the skew between the board traces must
fit within the 5.0 ns. The chip keeps the data only until the edge, so the
receiver needs a hold time of at most 0 ns, or a ``res_clk`` trace that is a
little shorter than the data traces.

The result port uses 16 mA pads for ``res_clk`` as well as the data
(*Laager-SLD design review*, R17). The 36 data pads and ``res_valid`` can
switch together into their 5 pF loads, and the pad ring has only two IOVSS and
two IOVDD pads. With 30 mA pads the loads and the bond wires ring near 300 MHz,
and at the fast corner falling data settled only 3.91 ns after ``res_clk``.
16 mA pads damp the ringing and settle within 0.46 ns at every corner (the
transistor-level runs of *Result pads switching together*). Because
``res_clk`` leaves through the same pad type, the output budget sees only the
difference between the pad's rise and fall delays. 4 mA pads are too slow,
with a 7.22 ns transition into 5 pF at the slow corner. ``ring_out`` at 20 MHz
keeps a 30 mA pad.

``res_ready`` is not timed to the results. The receiver must drop it while it
still has room for the pairs that the interface gives as the ready latency
(*Laager-SLD interface*, section Result port).

Reset
-----

``rst_n`` resets the whole chip, and the SRAM contents are kept. A reset
sequence runs as follows.

1. Drive ``rst_n`` low for at least 60 ns. It asserts asynchronously in all
   three clock domains, and every clock that runs must keep running.
2. Release ``rst_n`` from a register on ``core_clk``, within 3.5 ns after a
   rising edge at the pin. Each domain leaves reset two edges of its own clock
   later, so a domain whose clock is stopped stays in reset until it starts.
3. Send sequence starts from the third rising edge of ``pix_clk`` after
   ``rst_n`` rises. The pixel port ignores everything up to the first start.
4. Keep ``ring_in`` at 0 for at least 36 ``ring_clk`` cycles (1.8 us) after
   ``rst_n`` rises. The ring side leaves reset two or three edges after the
   rise and then waits for 32 idle bits before it takes or passes on a frame.

A receiver that sees ``rst_n`` in the middle of a window must be reset as
well, since that window is not completed. ``CONTROL.RESTART`` is the lighter
alternative. It clears the pixel path and the lanes, but keeps the
configuration and the result port, which completes every owed window.

In test mode the reset synchronizers are bypassed, so ``rst_n`` reaches every
register directly and the tester controls it.

Register ring
-------------

The chips of the head form one ring on a common ``ring_clk``. The master's
output goes to ``ring_in`` of the first chip, each ``ring_out`` to the next
chip's ``ring_in``, and the last chip's ``ring_out`` back to the master. Each
chip passes a frame on 3 ``ring_clk`` cycles later with its ``hop`` field
decremented, and the chip that receives ``hop`` = 0 is the target. The master
therefore sends ``hop`` = ``k`` to reach the chip ``k`` places after it (0 for
the first), and up to 16 chips can be addressed. With ``N`` chips a frame
returns after ``3N`` cycles with ``hop`` = ``k - N`` modulo 16, and a read
returns the register's value in its data field.

For example, to write 32 into ``MIN_MODULATION`` (0x02) of the second chip,
the master sends ``hop`` = 1, ``read`` = 0, ``address`` = 0x02 and
``data`` = 0x0020. The parity bit is 1, since the fields hold three ones. On
the line, least significant bit first, the frame reads::

    1  1000  0  0100000  0000010000000000  1  1
    start hop read address data parity stop

Each chip has 22 ns of the 50 ns period outside it at ``ring_in`` and at
``ring_out``. Between two Laager-SLD chips these budgets alone do not close,
because ``ring_out`` is only held to 26.5 ns after the edge (50 ns less 22 ns
and 1.5 ns of uncertainty) while the next chip allows 22 ns. The real delay is
much shorter. In run ``route-2`` ``ring_out`` switched 8.4 ns after
``ring_clk`` at the pin at the slow corner, which leaves 13.6 ns for the trace
and the ``ring_clk`` skew between the two chips.

Supply pads
-----------

The core has ten supply pads, five VDD and five VSS, spread over all four
edges, and the pad ring has two IOVDD and two IOVSS pads.

.. list-table::
   :header-rows: 1

   * - edge
     - VDD (1.2 V)
     - VSS
     - IOVDD (3.3 V)
     - IOVSS
   * - west
     - ``pad_vdd_west``
     - ``pad_vss_west``
     - ``pad_iovdd_west``
     -
   * - south
     - ``pad_vdd_south_0``, ``pad_vdd_south_1``
     - ``pad_vss_south_0``, ``pad_vss_south_1``
     -
     - ``pad_iovss_south``
   * - east
     - ``pad_vdd_east``
     - ``pad_vss_east``
     - ``pad_iovdd_east``
     -
   * - north
     - ``pad_vdd_north``
     - ``pad_vss_north``
     -
     - ``pad_iovss_north``

The chip is signed off between 1.08 and 1.32 V on VDD, 3.0 and 3.6 V on IOVDD,
and -40 and 125 C. The IR drop and supply current density are computed with
all ten core pads feeding the grid, so every one of them must be bonded and
connected. The I/O supply pads carry the return current of the result port. A
second bond wire on each of them, where the package allows it, lowers the
bounce on the I/O supplies (*Result pads switching together*, section
Verdict).

Pad map
-------

The pad map below is generated from the floorplan script by
``scripts/pad_map.py``, so any change to it is made there.

.. include:: pad_map.rst

Scan test
---------

``test_mode`` = 1 selects scan test. The test clock muxes then put the pixel
and ring registers on ``core_clk``, the clock gates are held open and the
reset synchronizers are bypassed. ``core_clk`` runs at 25 MHz in shift. No
pad is added for scan.

.. list-table::
   :header-rows: 1

   * - port
     - in scan test
   * - ``test_mode``
     - 1, held for the whole test
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``core_clk``
     - test clock, 25 MHz in shift
   * - ``rst_n``
     - reset of every register, directly
   * - ``pix_d0[7:0]``
     - scan inputs of chains 0 to 7
   * - ``pix_d1[7:0]``
     - scan inputs of chains 8 to 15
   * - ``res_d0[15:0]``
     - scan outputs of chains 0 to 15
   * - ``res_d0[17:16]``, ``res_d1``, ``res_valid``
     - held at 0

In shift the tester drives every input, ``scan_en`` included, within 10 ns
after the rising edge of ``core_clk`` at the pin and holds it until the next
edge. The outputs are valid from 10 ns before a rising edge until that edge.

The sixteen chains are stitched by placement, so their lengths can change
from one run of the flow to the next. The flow writes them into the
``scan_chains.txt`` report. The figures below come from run ``route-2``.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - registers
     - lockup latches
   * - 0
     - ``pix_d0[0]``
     - ``res_d0[0]``
     - 683
     - 2
   * - 1
     - ``pix_d0[1]``
     - ``res_d0[1]``
     - 684
     - 1
   * - 2
     - ``pix_d0[2]``
     - ``res_d0[2]``
     - 684
     - 1
   * - 3
     - ``pix_d0[3]``
     - ``res_d0[3]``
     - 684
     - 1
   * - 4
     - ``pix_d0[4]``
     - ``res_d0[4]``
     - 683
     - 1
   * - 5
     - ``pix_d0[5]``
     - ``res_d0[5]``
     - 684
     - 1
   * - 6
     - ``pix_d0[6]``
     - ``res_d0[6]``
     - 684
     - 1
   * - 7
     - ``pix_d0[7]``
     - ``res_d0[7]``
     - 684
     - 1
   * - 8
     - ``pix_d1[0]``
     - ``res_d0[8]``
     - 683
     - 1
   * - 9
     - ``pix_d1[1]``
     - ``res_d0[9]``
     - 684
     - 1
   * - 10
     - ``pix_d1[2]``
     - ``res_d0[10]``
     - 684
     - 1
   * - 11
     - ``pix_d1[3]``
     - ``res_d0[11]``
     - 684
     - 1
   * - 12
     - ``pix_d1[4]``
     - ``res_d0[12]``
     - 683
     - 1
   * - 13
     - ``pix_d1[5]``
     - ``res_d0[13]``
     - 684
     - 1
   * - 14
     - ``pix_d1[6]``
     - ``res_d0[14]``
     - 684
     - 1
   * - 15
     - ``pix_d1[7]``
     - ``res_d0[15]``
     - 684
     - 1

That is 10,940 registers and 17 lockup latches. A lockup latch sits where a
chain passes from the ``pix_clk`` or ``ring_clk`` registers to the ``core_clk``
ones, and every chain starts with ``pix_clk`` registers. One load of the
longest chain takes 684 shift cycles, 27.4 us at 25 MHz. A flush through every
chain is simulated on the final netlist by ``make scan-flush``.

Release 1.1 adds four registers to the chains without a lockup latch: the
ring-side ``FUSION.REJECT`` to chain 0, which then holds 684 registers, and
its three core copies to chain 3, which holds 687. That is 10,944 registers,
and one load of the longest chain takes 687 shift cycles, 27.5 us at 25 MHz.

Memory BIST
-----------

Memory BIST runs in function at the core clock and is controlled over the
ring only. It tests all eight banks at once and leaves every word 0. A run
goes as follows.

1. Check that ``STATUS.SEQUENCE_ACTIVE`` and ``STATUS.PASS_ACTIVE`` are both
   0, or else BIST is refused and sets ``ERRORS.BIST_REFUSED``. The sensor
   should stop sending sequences, because pixel input is ignored during the
   run and its starts give no window.
2. Write 0x0002 (``BIST_START``) to ``CONTROL``. Where a sequence or a pass
   can't be waited for, 0x0003 restarts the pixel path and the lanes first and
   then starts BIST.
3. Read ``STATUS`` until ``BIST_DONE`` is 1. ``BIST_RUNNING`` is 1 meanwhile,
   and a run takes about 45 us.
4. ``STATUS.BIST_PASS`` = 1 means that every bank passed. Otherwise
   ``STATUS.BIST_ABORTED`` tells an aborted run, and ``BIST_FAIL`` names the
   banks that miscompared.

Writing 0x0004 (``BIST_ABORT``) to ``CONTROL`` ends a run early. Memory BIST
also runs on the final netlist in the gate-level simulation of sign-off.

Release 1.1
-----------

Release 1.1 is release 1.0 with the ``FUSION`` register at 0x06 (the
Laager-SLD interface, section *Release 1.1: fusion with rejection*).
Software tells the two apart by ``CHIP_ID``: 0x51D0 for 1.0 and 0x51D1 for
1.1. ``FUSION`` resets to 0, and with ``REJECT`` at 0 a 1.1 chip decodes
exactly as 1.0, so software written for 1.0 runs unchanged. To reject
pixels whose projectors disagree, write 0x0001 to ``FUSION`` at least 1 us
before the sequence start from which it should apply, as for the other
decode parameters. A rejected pixel arrives with source 0 and phase 0, like
one with neither projector valid. Pins, pads, port timing, power and the
board connections are the same in both releases.

Revision 2.0
------------

Revision 2.0 is the chip built again on all layers with release 1.1's
function (*Laager-SLD interface*, section *Revision 2.0*). For the board
nothing changes. The die, the 84 pads of the pad map above and their order
along each edge, the supply pads and their voltages, the output pads, the
clocks and the port timing are those of 1.0 and 1.1, so a board made for
either takes 2.0.

Software reads ``CHIP_ID`` 0x51D2 (0x51D0 in 1.0, 0x51D1 in 1.1) and finds
``FUSION`` at 0x06 as in 1.1. It resets to 0, and with ``REJECT`` at 0 the
chip decodes exactly as 1.0. Software written for 1.1 runs on 2.0 once it
accepts 0x51D2. A later metal-only revision of 2.0 can change ``CHIP_ID``
again, so software should compare all 16 bits with the values that it knows.

Scan test keeps its ports, its 16 chains and their scan inputs and outputs.
The chains are stitched by placement, so their lengths come from the
release's own run: in ``rel202-1``, the release run of 2.0.2, 16 chains of
688 to 689 registers with 17 lockup latches, 11,010 scan registers in all, and
the tester takes their order from that run's ``scan_chains.txt`` report.
2.0.1 and 2.0.2 read ``scan_en`` only while ``test_mode`` is 1, so a board
that leaves ``scan_en`` high in function no longer disturbs the chip.
They hold the four ``REJECT`` registers and the registers that 2.0 adds for
the result buffer's write select. 2.0 also carries spare cells for later
metal-only changes. Their registers (23 in 2.0.2) are in no chain, run on
the core clock while held in reset, and are not seen at any pin. In 2.0.2
they add 0.33 mW of clock power.

2.0's port timing is the same target as 1.0's. The release run of 2.0.2,
``rel202-1``, passes sign-off with the release bars, with every port budget,
setup, hold, recovery and removal check met at every corner, so the port
timing above holds for 2.0.2 too. 2.0.1 is the layout of revision 2.0 with
three faults mended, and 2.0.2 that of 2.0.1 with a fourth mended: a pixel
FIFO overflow while ``core_clk`` is stopped is reported however many pairs
are lost. All three read the same ``CHIP_ID`` (0x51D2). Software can't tell
the layouts apart, so only 2.0.2's should be used.

Sign-off status
---------------

The chip is signed off: release 1.0 (run ``route-7``) passes sign-off with
the release bars and every one of the project's own checks, and every port
budget, setup, hold, recovery and removal check is met at every corner, so
the port timing above holds as specified. Release 1.1 (run ``eco1-4``)
passes the same way, with slack within 3 ps of 1.0's. One own check added
after 1.0's release, ``signal_layers``, fails on 1.0, where one signal net
runs on TopMetal1; that affects no pin, timing or board connection, and
1.1 has no such net. The project README lists what was
left out of that run and the aims that are not met. Revision 2.0, as
release 2.0.2 (run ``rel202-1``), passes sign-off with the release bars and
every own check, with setup +0.219 ns and recovery +0.192 ns at slow and
hold +0.020 ns at fast.
