Laager-SLD interface
====================

Laager-SLD takes structured-light frames from an image sensor, keeps a 64-bit
state word for every pixel and projector in SRAM, and after the last frame of a
sequence sends one unwrapped phase per pixel with the projector that it came
from. This document gives everything that can be seen at the pins and in the
registers. How it is built is in the Laager-SLD implementation plan. It was
written for release 1.0, and sections *Release 1.1: fusion with rejection* and
*Revision 2.0* give what changed since. The register map reads for revision
2.0.

Ports
-----

Every signal port has its own pad. The result bus (``res_clk``, ``res_d0``,
``res_d1`` and ``res_valid``) uses 16 mA output pads, ``ring_out`` a 30 mA
output pad, and every input is a plain input pad.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - timed against
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 115 MHz in function, 25 MHz in scan shift
   * - ``pix_clk``
     - in
     -
     - pixel clock from the sensor, 100 MHz, asynchronous to ``core_clk``
   * - ``pix_d0[9:0]``
     - in
     - ``pix_clk`` rise, 4.5 ns
     - even pixel of a pair
   * - ``pix_d1[9:0]``
     - in
     - ``pix_clk`` rise, 4.5 ns
     - odd pixel of a pair
   * - ``pix_fval``
     - in
     - ``pix_clk`` rise, 4.5 ns
     - frame valid
   * - ``pix_lval``
     - in
     - ``pix_clk`` rise, 4.5 ns
     - line valid
   * - ``pix_sstart``
     - in
     - ``pix_clk`` rise, 4.5 ns
     - sequence start
   * - ``res_clk``
     - out
     -
     - ``pix_clk`` forwarded with the results
   * - ``res_d0[17:0]``
     - out
     - ``res_clk`` rise, 5.0 ns before
     - result of the even pixel, ``{source[1:0], phase[15:0]}``
   * - ``res_d1[17:0]``
     - out
     - ``res_clk`` rise, 5.0 ns before
     - result of the odd pixel
   * - ``res_valid``
     - out
     - ``res_clk`` rise, 5.0 ns before
     - a result pair is on ``res_d0`` and ``res_d1``
   * - ``res_ready``
     - in
     - asynchronous
     - the receiver can take pairs, see `Result port`_
   * - ``ring_clk``
     - in
     -
     - register ring clock, 20 MHz, asynchronous
   * - ``ring_in``
     - in
     - ``ring_clk`` rise, 22 ns
     - ring frames from the previous chip
   * - ``ring_out``
     - out
     - ``ring_clk`` rise, 22 ns
     - ring frames to the next chip
   * - ``rst_n``
     - in
     - ``core_clk`` rise, 3.5 ns
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable, read only while ``test_mode`` is 1

The supply pads are five VDD and five VSS pads for the core and two IOVDD and
two IOVSS pads for the pad ring. Their places are in the pad map of the
*Laager-SLD integration notes* (section Pad map).

In scan test (``test_mode`` = 1) every register runs on ``core_clk``. The
sixteen scan inputs are ``pix_d0[7:0]`` (chains 0 to 7) and ``pix_d1[7:0]``
(chains 8 to 15), and the sixteen scan outputs are ``res_d0[15:0]``. The
other result outputs are then held at 0.

Pixel port
----------

The sensor sends two pixels on every rising edge of ``pix_clk``. A pair is
taken on an edge where ``pix_fval`` and ``pix_lval`` are both high. Pixel
``2p`` of the window arrives on ``pix_d0`` and pixel ``2p+1`` on ``pix_d1``
in the ``p``-th pair of the frame. A frame is the time between the rise and
the fall of ``pix_fval``, and it must hold exactly 2,048 pixels (1,024
pairs). ``pix_lval`` may fall anywhere inside a frame, so the window can be
sent as several lines.

A sequence is 30 frames. Frame ``j`` (0 to 29) belongs to projector A when
``j`` is even and to projector B when it is odd, and its type is
``f = j div 2``:

.. list-table::
   :header-rows: 1

   * - ``f``
     - frame
   * - 0
     - bright
   * - 1
     - dark
   * - 2 to 9
     - Gray-code bits G7 (``f`` = 2) down to G0 (``f`` = 9)
   * - 10
     - complementary Gray frame C
   * - 11 to 14
     - phase shifts I0, I1, I2, I3

A sequence start is a rising edge of ``pix_clk`` with ``pix_sstart`` high and
``pix_fval`` low, where the edge before had ``pix_sstart`` low. Holding
``pix_sstart`` high for several cycles gives one start, and ``pix_sstart``
while ``pix_fval`` is high is ignored. The next frame is frame 0 of the new
sequence.

The sensor must keep these gaps:

.. list-table::
   :header-rows: 1

   * - gap
     - minimum
   * - ``pix_fval`` low between two frames
     - 16 ``pix_clk`` cycles
   * - ``pix_sstart`` rise after a ``pix_fval`` fall
     - 2 cycles
   * - ``pix_fval`` rise after a sequence start
     - 2 cycles
   * - next sequence start after the last frame of a sequence that was
       accepted
     - 1,100 ``pix_clk`` cycles after the fall of ``pix_fval`` with two decode
       lanes and 2,000 with one

A frame that holds more than 2,048 pixels keeps the first 2,048, and the rest
are discarded. A frame with any other count than 2,048 is a frame error: its
sequence becomes bad, ``ERRORS.FRAME_ERROR`` is set and ``FRAME_ERROR_COUNT``
counts it. The pixel FIFO holds 16 entries, and a pair that finds it full is
lost, sets ``ERRORS.PIXEL_OVERFLOW`` and makes the frame a frame error.
While it is full, the pixel side holds back one frame end and one sequence
start, and any further one is lost. A ``core_clk`` stop across two frame ends
therefore leaves the sequence active until the next start or a restart. The
FIFO can't fill with ``pix_clk`` at 100 MHz and ``core_clk`` at 115 MHz.

Sequences and windows
---------------------

Every sequence start that the chip sees gives exactly one window of 1,024
result pairs on the result port, and windows leave in the order of their
starts. The chip sees a start while it is out of reset and memory BIST is not
running. What happens to a start depends on the sequence before it:

.. list-table::
   :header-rows: 1

   * - when the start arrives
     - the start
     - the sequence before it
   * - no sequence in progress, no decode pass running or waiting
     - accepted
     -
   * - before the 30th frame of the current sequence has ended
     - accepted
     - becomes bad
   * - after the 30th frame has ended and before its decode pass has ended
     - dropped
     - unchanged

A dropped start sets ``ERRORS.SEQUENCE_DROPPED``, counts in ``DROP_COUNT``, and
its frames are ignored. Frames that arrive when no sequence is accepted, and
frames after the 30th, are ignored and set ``ERRORS.STRAY_FRAME``, except
where the pixel port ignores its input.

An accepted sequence with 30 good frames is decoded: the decode pass reads and
clears all 2,048 state words of both projectors and writes its window. The
window of a bad or dropped sequence has source 0 and phase 0 in every result.
It is made without reading the banks, so it never waits for a decode pass.

Up to 255 windows can be owed at once, for example while the receiver holds
``res_ready`` low and starts keep coming. A start beyond that sets
``ERRORS.WINDOW_OVERFLOW`` and gives no window. Its frames are then ignored
as stray frames, and a sequence that was in progress becomes bad.

Pixel state and decode
----------------------

Each pixel keeps one state word for projector A and one for B:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:0
     - ``level``
     - bright, then bright plus dark (unsigned)
   * - 21:11
     - ``modulation``
     - bright minus dark (signed)
   * - 30:22
     - ``code``
     - ``{G7 .. G0, C}``, G7 in bit 30
   * - 42:31
     - ``sine``
     - I1 minus I3 (signed)
   * - 54:43
     - ``cosine``
     - I0 minus I2 (signed)
   * - 55
     - ``saturated``
     - some frame had the pixel at or above ``SAT_LEVEL``
   * - 59:56
     - ``count``
     - frames that updated the word
   * - 63:60
     -
     - 0

With ``x`` the pixel value (0 to 1,023) and ``s`` the flag ``x >= SAT_LEVEL``,
a frame of type ``f`` updates the word as follows. Every update ORs ``s`` into
``saturated`` and adds one to ``count``, except the bright frame, which writes
the whole word without reading it.

.. list-table::
   :header-rows: 1

   * - ``f``
     - update
   * - 0
     - ``level = x``, ``count = 1``, ``saturated = s``, every other field 0
   * - 1
     - ``level = level + x``, ``modulation = level - x``
   * - 2 to 10
     - bit ``10 - f`` of ``code`` is ``2x > level``
   * - 11, 12, 13, 14
     - ``cosine += x``, ``sine += x``, ``cosine -= x``, ``sine -= x``

A code bit is 1 where the projector lit the pixel. The projector shows the
Gray code of the period index in G7 to G0, and C is the lowest bit of the
9-bit Gray code of the half-period index, so that ``{G7 .. G0, C}`` is that
9-bit code. The fringes must not run more than a quarter period beyond either
end of the coded range, since the range rule below can only catch pixels
within that distance.

The decode of one projector's word runs in these steps.

1. The projector is valid when ``count`` is 15, ``saturated`` is 0 and
   ``modulation >= MIN_MODULATION``, with ``modulation`` signed and
   ``MIN_MODULATION`` unsigned.
2. ``k1`` is the binary value of the 8-bit Gray code ``code[8:1]``, and
   ``V2`` the binary value of the 9-bit Gray code ``code[8:0]``.
   ``k2 = (V2 + 1) div 2``.
3. The wrapped phase ``w`` (0 to 255, a full turn is 256) is the CORDIC
   arctangent of ``(cosine, sine)`` below.
4. The period index is ``k = k2`` for ``w < 64``, ``k = k1`` for
   ``64 <= w < 192`` and ``k = k2 - 1`` for ``w >= 192``.
5. At the ends of the pattern ``k`` can reach -1 or 256. The projector is then
   not valid, because the pixel lies outside the coded range.
6. The unwrapped phase is ``p = 256 k + w``.

The arctangent is defined bit-exactly. ``x = 8 cosine`` and ``y = 8 sine``
are held as 17-bit signed values, which never overflow, and ``z`` as a 16-bit
angle (65,536 is a full turn, arithmetic modulo 65,536). The three guard bits
keep the error within one step of ``w`` down to a modulation of 16, where
plain integers would be almost five steps off. First, if ``x < 0``, then ``x = -x``,
``y = -y`` and ``z = 32768``, else ``z = 0``. Then for ``i`` from 0 to 11,
with ``>>>`` an arithmetic shift right:

- if ``y >= 0``: ``x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]``
- else: ``x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]``

with ``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``, the
rounded ``atan(2^-i)`` in 1/65,536 of a turn. Finally
``w = ((z + 128) >> 8) mod 256``.

Fusion then gives the result of the pixel:

.. list-table::
   :header-rows: 1

   * - A valid
     - B valid
     - result
     - source
   * - yes
     - yes, ``|pA - pB| <= AGREE_TOLERANCE``
     - ``(pA + pB) div 2``
     - 3
   * - yes
     - yes, further apart
     - the one with the larger modulation, A on a tie
     - 1 or 2
   * - yes
     - no
     - ``pA``
     - 1
   * - no
     - yes
     - ``pB``
     - 2
   * - no
     - no
     - 0
     - 0

``model/laager_model.py`` is the bit-exact reference of all of this.

A window is decoded with the parameters that the core held at the accepted
start of its sequence. A write to ``MIN_MODULATION``, ``AGREE_TOLERANCE`` or
``SAT_LEVEL`` reaches the core within 1 us of the end of its ring frame and
applies from the next accepted start on, so a window never mixes two settings.
A start less than 1 us before or after the ``ring_clk`` edge that samples the
write's stop bit uses either value, the same for the whole window.

Result port
-----------

Results leave on the rising edge of ``pix_clk`` and are forwarded with
``res_clk``, so the receiver captures ``res_d0``, ``res_d1`` and ``res_valid``
on the rising edge of ``res_clk``. A pair is transferred on every ``res_clk``
edge at which ``res_valid`` is high. Pair ``i`` of a window holds pixel ``2i``
on ``res_d0`` and pixel ``2i+1`` on ``res_d1``, and pair 0 of a window follows
pair 1,023 of the window before it.

``res_ready`` is synchronized to ``pix_clk``, so the transmitter reacts to it
late. When ``res_ready`` is low at a ``res_clk`` edge ``e``, at most N = 4
pairs are transferred at the edges after ``e`` until ``res_ready`` is seen high
again. The receiver must therefore drop ``res_ready`` while it still has room
for four pairs. After ``res_ready`` rises, the first pair can follow up to
five edges later. These figures hold while the output pad, the board and the
input pad together delay ``res_ready`` by less than one ``pix_clk`` period
beyond the clock's own delay to the result registers.

Register ring
-------------

The chips of the camera head share one serial ring. A frame is 31 bits, sent
one bit per ``ring_clk`` cycle and sampled on the rising edge. The line is 0
when idle, and each field is sent least significant bit first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1
     - start, 1
   * - 4
     - ``hop``, the number of chips still to pass
   * - 1
     - ``read``, 1 for a read and 0 for a write
   * - 7
     - ``address``
   * - 16
     - ``data``
   * - 1
     - ``parity``, even over ``hop``, ``read``, ``address`` and ``data``
   * - 1
     - stop, 1

Frames may follow each other with one idle bit between them. Each chip sends
every frame on, 3 ``ring_clk`` cycles later, with ``hop`` decremented by one
(modulo 16). A chip that receives ``hop`` = 0 is the target. On a read it
replaces ``data`` by the register's value as the frame passes, and on a write
it writes ``data`` into the register once the stop bit has arrived. A frame is
taken only with correct parity and a stop bit of 1. The outgoing parity bit is
the received one corrected for the bits that the chip changed, so a frame that
arrived with bad parity leaves with bad parity. A read of an address that is
not in the map returns 0, and a write to it or to a read-only register does
nothing.

Registers
~~~~~~~~~

Every register is 16 bits wide. Bits above a register's fields read as 0 and
are ignored when written. A ``read`` register ignores writes, a ``write``
register acts on each write and reads as 0, and a ``read, write`` register
returns the last value written to it. The reset values are those after
``rst_n``. ``CONTROL.RESTART`` changes no register, though ``STATUS`` follows
the blocks that it restarts.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - content
   * - 0x00
     - ``CHIP_ID``
     - 15:0
     - read
     - 0x51D2 (0x51D1 in 1.1, 0x51D0 in 1.0)
     - fixed identifier
   * - 0x01
     - ``CONTROL``
     - 3:0
     - write
     - 0
     - commands, see below
   * - 0x02
     - ``MIN_MODULATION``
     - 9:0
     - read, write
     - 16
     - smallest modulation of a valid projector, unsigned, 0 to 1,023,
       compared with the signed ``modulation`` field
   * - 0x03
     - ``AGREE_TOLERANCE``
     - 15:0
     - read, write
     - 64
     - largest difference of two phases that are averaged
   * - 0x04
     - ``SAT_LEVEL``
     - 9:0
     - read, write
     - 1020
     - pixel value from which a pixel counts as saturated
   * - 0x05
     - ``CONFIG``
     - 15:0
     - read
     - 0x0A02
     - build settings, see below
   * - 0x06
     - ``FUSION``
     - 0
     - read, write
     - 0
     - ``REJECT``, see `Release 1.1: fusion with rejection`_ (not in 1.0)
   * - 0x08
     - ``STATUS``
     - 6:0
     - read
     - 0
     - state of the chip, see below
   * - 0x09
     - ``ERRORS``
     - 6:0
     - read
     - 0
     - sticky error flags, see below
   * - 0x0A
     - ``FRAME_ERROR_COUNT``
     - 15:0
     - read
     - 0
     - frame errors, saturating at 65,535
   * - 0x0B
     - ``DROP_COUNT``
     - 15:0
     - read
     - 0
     - dropped sequence starts, saturating at 65,535
   * - 0x0C
     - ``WINDOW_COUNT``
     - 15:0
     - read
     - 0
     - windows written into the result buffer, decoded and source-0 windows
       alike, modulo 65,536
   * - 0x0D
     - ``BIST_FAIL``
     - 7:0
     - read
     - 0
     - one bit per bank, bit 0 for A0 up to bit 3 for A3 and bit 4 for B0 up
       to bit 7 for B3, set on a miscompare in the last BIST run
   * - 0x0E
     - ``PASS_CYCLES``
     - 15:0
     - read
     - 0
     - core cycles of the last decode pass that ended normally, from its
       first read to its last clear write, both counted, saturating at
       65,535
   * - 0x0F
     - ``RESULT_PEAK``
     - 7:0
     - read
     - 0
     - the most result pairs held in the result buffer from the start of the
       last decode pass until its window was complete in the buffer. A
       restart during a pass ends the count

Addresses 0x07 and 0x10 to 0x7F are not in the map, nor is 0x06 in 1.0. A
pass without a stall reads 1,027 in ``PASS_CYCLES`` with two decode lanes.
``RESULT_PEAK`` is updated while a pass runs, so a read during a pass gives
the peak so far. With ``res_ready`` held low, a pass stops with 160 pairs in
the buffer (15 in the one-lane build).

``CONTROL`` bits act once for each write that has them at 1, when the write
reaches the core. One write can carry several commands (see `Where requests
meet`_). Bits 15:4 are ignored.

.. list-table::
   :header-rows: 1

   * - bit
     - command
     - effect
   * - 0
     - ``RESTART``
     - restarts the pixel path, the sequencer, the lanes and memory BIST,
       see `Resets`_
   * - 1
     - ``BIST_START``
     - starts memory BIST while no sequence is active and no decode pass is
       running or waiting, otherwise sets ``ERRORS.BIST_REFUSED``. Ignored
       while BIST runs
   * - 2
     - ``BIST_ABORT``
     - ends a running BIST early, with ``STATUS.BIST_ABORTED``. Ignored when
       BIST is not running
   * - 3
     - ``CLEAR_ERRORS``
     - clears ``ERRORS``, ``FRAME_ERROR_COUNT`` and ``DROP_COUNT``

``CONFIG`` describes the build and never changes:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 3:0
     - decode lanes
     - 2 (1 in the one-lane build)
   * - 15:4
     - result buffer entries
     - 160 (16 in the one-lane build)

``STATUS`` bits are levels. Bits 3 to 5 describe the last BIST run and are
cleared when the next run starts.

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - 1 while
   * - 0
     - ``SEQUENCE_ACTIVE``
     - frames of an accepted sequence are arriving, from the start until the
       30th frame ends, a restart, or a start that finds 255 windows owed
   * - 1
     - ``PASS_ACTIVE``
     - a decode pass is waiting or running, from the end of the 30th frame of
       a good sequence until just after its last clear write, or a
       restart
   * - 2
     - ``BIST_RUNNING``
     - BIST runs, from an accepted ``BIST_START`` until the run has ended or
       has been aborted
   * - 3
     - ``BIST_DONE``
     - the last BIST run has ended, normally or aborted
   * - 4
     - ``BIST_PASS``
     - the last BIST run ended with no miscompare and was not aborted
   * - 5
     - ``BIST_ABORTED``
     - the last BIST run was aborted by ``BIST_ABORT`` or a restart
   * - 6
     - ``WINDOWS_OWED``
     - the result port still owes at least one window

``ERRORS`` bits are set by the events below and stay set until
``CLEAR_ERRORS`` or ``rst_n``. A restart keeps them.

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set by
   * - 0
     - ``FRAME_ERROR``
     - a frame of an accepted sequence that does not hold exactly 2,048
       pixels, or lost a pair at a full pixel FIFO
   * - 1
     - ``SEQUENCE_DROPPED``
     - a sequence start dropped because the decode pass before it has not
       ended
   * - 2
     - ``STRAY_FRAME``
     - the end of a frame that no accepted sequence takes. Frames that the
       pixel port ignores, after ``rst_n`` or a restart until the next start
       and while BIST runs, set nothing
   * - 3
     - ``BIST_REFUSED``
     - ``BIST_START`` while a sequence is active or a decode pass is running
       or waiting
   * - 4
     - ``WINDOW_OVERFLOW``
     - a sequence start while 255 windows are owed
   * - 5
     - ``RING_OVERRUN``
     - a ring write that arrived while the write before it was still crossing
       into the core
   * - 6
     - ``PIXEL_OVERFLOW``
     - a pixel pair lost at a full pixel FIFO

Registers that the ring writes live on the ring side and are copied into the
core through a request and acknowledge handshake, which takes well under 1 us.
A write that arrives while the one before is still crossing is not done and
sets ``ERRORS.RING_OVERRUN``. That only happens with ``core_clk`` stopped,
since frames are at least 32 ring cycles apart. A read of ``MIN_MODULATION``,
``AGREE_TOLERANCE`` or ``SAT_LEVEL`` returns the ring-side value, which is the
value written even before it has reached the core.

``CHIP_ID``, ``CONFIG`` and ``ERRORS.RING_OVERRUN`` are also read on the ring
side as they are. Every other status, error and count bit is kept in the core
and copied back to the ring side continuously, at most 1 us old when read.
``CLEAR_ERRORS`` therefore clears ``RING_OVERRUN`` as soon as its frame is
taken, and the other flags and the counters once the command has reached the
core. An error event in the cycle of the clear is kept.

Memory BIST
-----------

``BIST_START`` runs a March C- test on all eight banks at once: write 0 in any
order, then upward read 0 and write 1, upward read 1 and write 0, downward
read 0 and write 1, downward read 1 and write 0, and a last read 0 in any
order, with all 64 bits alike. It takes about 5,200 core cycles (45 us) and
leaves every word 0. It starts only while no sequence is active and no decode
pass is running or waiting. Otherwise it is refused and sets
``ERRORS.BIST_REFUSED``. While it runs, pixel input is ignored, sequence
starts included, and they give no window. ``BIST_ABORT`` or a restart ends it
early with ``STATUS.BIST_ABORTED``. ``STATUS.BIST_DONE`` and ``BIST_PASS``
report the outcome, ``BIST_FAIL`` names the banks that miscompared.

Resets
------

``rst_n`` resets the whole chip. It clears every register asynchronously in all
three clock domains at once, and each domain leaves reset through its own
two-stage synchronizer, two edges of its clock after ``rst_n`` rises. The SRAM
contents are kept. ``rst_n`` must stay low for at least 60 ns, and every clock
that runs must keep running. After ``rst_n``:

- the pixel port ignores input until the next sequence start, which it can
  take from the third rising edge of ``pix_clk`` after ``rst_n`` rises;
- ``res_valid`` is 0 during reset, and the first window comes from the first
  start seen;
- ``ring_out`` is 0 during reset, and ``ring_in`` is ignored until 32
  consecutive idle bits have been received after the ring side has left
  reset. Until then nothing is taken or sent on. A frame cut by the reset is
  therefore neither taken nor sent on whole, and a frame that was passing
  through at the reset reaches the next chip without its stop bit and is
  rejected there. The ring master must keep ``ring_in`` at 0 for at least 36
  ``ring_clk`` cycles after ``rst_n`` rises;
- configuration registers return to their reset values.

A receiver that sees ``rst_n`` in the middle of a window has to be reset as
well, since the window is not completed.

``CONTROL.RESTART`` clears the pixel path, the sequencer, the accumulation and
decode lanes and memory BIST, and keeps the configuration, the error flags and
counters, the result buffer and the result port. It asserts the reset of both
sides of the pixel FIFO at once, and each side leaves reset through its own
synchronizer. The pixel port then ignores input until the next sequence start.
On the result port nothing is lost: pairs already in the result buffer are
sent, the rest of the current window and every window that is still owed
(including that of the sequence that was in progress) are sent with source 0.
So the receiver keeps counting 1,024 pairs per window through a restart.

.. list-table::
   :header-rows: 1

   * - block
     - ``rst_n``
     - ``RESTART``
   * - pixel FIFO, both sides
     - reset
     - reset
   * - sequencer, lanes, bank pipelines
     - reset
     - reset
   * - memory BIST
     - reset
     - aborted
   * - result buffer and result port, owed windows
     - reset
     - kept, owed windows become source 0
   * - ring interface and registers
     - reset
     - kept
   * - SRAM contents
     - kept
     - kept

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a parameter during a sequence or pass
     - takes effect at the next accepted start
   * - sequence start during a decode pass
     - see `Sequences and windows`_
   * - ``BIST_START`` during a sequence or pass
     - refused, ``ERRORS.BIST_REFUSED``
   * - ``BIST_START`` while BIST runs
     - ignored
   * - sequence start during BIST
     - ignored, gives no window
   * - sequence start less than 1 us before or after the ``ring_clk`` edge
       that samples a ``BIST_START`` frame's stop bit
     - either the start is accepted and BIST is refused, or BIST runs and the
       start gives no window
   * - ``RESTART`` during BIST
     - BIST aborted
   * - ``RESTART`` during a stalled decode pass
     - the pass ends, the window is completed with source 0 once the
       receiver takes pairs again
   * - ``RESTART`` and a sequence start at about the same time
     - a start up to 75 ns after the ``ring_clk`` edge that samples the
       ``RESTART`` frame's stop bit is seen before the restart, and its window
       has source 0. One from 240 ns on is accepted. One in between may meet
       the restart while the pixel side is flushed or held in reset, and then
       gives no window
   * - ``RESTART`` and ``BIST_START`` in one ``CONTROL`` write
     - with BIST idle, the restart acts first, then BIST starts. With BIST
       running, the run is aborted and no new run starts
   * - ``BIST_START`` and ``BIST_ABORT`` in one ``CONTROL`` write
     - with BIST idle, BIST starts and the abort is ignored. With BIST
       running, the run is aborted
   * - ``RESTART`` during a decode pass
     - ``PASS_CYCLES`` keeps the figure of the last pass that ended normally
   * - an error event in the cycle of ``CLEAR_ERRORS``
     - the event is kept
   * - ring read with bad parity
     - the data is inserted and the parity stays bad, so the master rejects
       the frame
   * - ``rst_n`` during a ring frame
     - the frame is not taken, and what was sent on lacks its stop bit
   * - ring read of a register while the core updates it
     - returns the value before or after the update

Release 1.1: fusion with rejection
----------------------------------

Release 1.1 is release 1.0 with the change below, made as a functional ECO
on release 1.0's routed layout (the Laager-SLD implementation plan, section
*Release 1.1 ECO*). Everything above but the register map describes release
1.0 and holds for 1.1 except where this section says otherwise. Software
tells the two apart by ``CHIP_ID``.

At specular solder joints a reflection can give one projector a wrong phase
with a high modulation. For inspection a wrong height is worse than a
missing one, so 1.1 can reject a pixel whose two valid projectors disagree.

Register changes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - content
   * - 0x00
     - ``CHIP_ID``
     - 15:0
     - read
     - 0x51D1 (0x51D0 in 1.0)
     - fixed identifier
   * - 0x06
     - ``FUSION``
     - 0
     - read, write
     - 0
     - ``REJECT``: with 1, a pixel whose projectors are both valid and
       further apart than ``AGREE_TOLERANCE`` gives result 0 with source 0

``FUSION`` bits 15:1 read as 0 and are ignored when written. ``CONFIG`` is
unchanged (0x0A02, 0x0101 in the one-lane build). In 1.1 the addresses not
in the map are 0x07 and 0x10 to 0x7F.

A write to ``FUSION`` is a ring write like one to ``AGREE_TOLERANCE``. It is
refused while the write before it is still crossing into the core, and then
sets ``ERRORS.RING_OVERRUN``. It carries no ``CONTROL`` command. A read
returns the ring-side value, which is the value written even before it has
reached the core. Only writes to ``CONTROL``, ``MIN_MODULATION``,
``AGREE_TOLERANCE``, ``SAT_LEVEL`` and ``FUSION`` cross into the core. A
write to a read-only address (``CHIP_ID``, ``CONFIG``, the status registers)
or to one that is not in the map does nothing, never crosses and never sets
``RING_OVERRUN``, in 1.1 as in 1.0.

Fusion in 1.1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - A valid
     - B valid
     - ``REJECT``
     - result
     - source
   * - yes
     - yes, ``|pA - pB| <= AGREE_TOLERANCE``
     - 0 or 1
     - ``(pA + pB) div 2``
     - 3
   * - yes
     - yes, further apart
     - 0
     - the one with the larger modulation, A on a tie
     - 1 or 2
   * - yes
     - yes, further apart
     - 1
     - 0
     - 0
   * - yes
     - no
     - 0 or 1
     - ``pA``
     - 1
   * - no
     - yes
     - 0 or 1
     - ``pB``
     - 2
   * - no
     - no
     - 0 or 1
     - 0
     - 0

With ``REJECT`` at 0, 1.1 gives 1.0's results bit for bit. The agreeing case
includes a difference of exactly ``AGREE_TOLERANCE``. A rejected pixel is
indistinguishable from one with neither projector valid.

``REJECT`` is a decode parameter like ``AGREE_TOLERANCE``. It crosses into
the core with the same request and acknowledge handshake, within 1 us of the
end of its ring frame, and applies from the next accepted start on. A window
is decoded with the ``REJECT`` and ``AGREE_TOLERANCE`` that the core held at
the accepted start of its sequence, so a window never mixes the two rules.
Both pixels of a pair and every decode lane use the same value. The
1.1 reference model takes ``REJECT`` and gives this table bit for bit.

Where requests meet in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes a write and a sequence start on different clocks, so the
outcome of a race is stated at the pins, from the end of the write's ring
frame (the ``ring_clk`` edge that samples its stop bit).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``FUSION`` write during a sequence or a decode pass
     - the window in progress and any window still being decoded keep their
       value; the write applies from the next accepted start
   * - sequence start less than 1 us before or after the ``ring_clk`` edge
       that samples a ``FUSION`` write's stop bit
     - the window uses either the value before the write or the new one, the
       same for the whole window and every lane. A start 1 us or more after
       that edge uses the new value
   * - ``FUSION`` and ``AGREE_TOLERANCE`` written one after the other
     - a start 1 us or more after the later write's frame uses both new
       values; an earlier start may use one new and one old value
   * - ``FUSION`` write while the write before it is still crossing
     - not done, ``ERRORS.RING_OVERRUN``
   * - ``CONTROL`` write while a ``FUSION`` write is still crossing (only
       with ``core_clk`` stopped)
     - not done, ``ERRORS.RING_OVERRUN``, so no command acts
   * - ``RESTART`` after a ``FUSION`` write
     - ``REJECT`` is kept on both sides; windows that the restart cuts or
       that are still owed are sent with source 0, and the next accepted
       start uses the written value
   * - ``rst_n`` while a ``FUSION`` write is crossing
     - both sides return to 0, so ``REJECT`` is 0 on the ring side and in the
       core

Test mode in 1.1
~~~~~~~~~~~~~~~~

The registers that 1.1 adds are ``REJECT`` on the ring side, its core
copy, the sequencer's copy taken at an accepted start, and the decode
lanes' copy taken at the start of a pass. The lanes load their parameter
copies together, so synthesis keeps one copy for both lanes, as it does
for ``AGREE_TOLERANCE``, which makes four registers in either build. They
are scan flip-flops with the reset of their domain. Each joins a run of registers of its own clock domain in a
nearby scan chain, so no chain gains a change of domain or a lockup latch.
Chain 0 grows to 684 registers and chain 3 to 687, so a load of the
longest chain takes 687 shift cycles, and the scan flush covers them.

Revision 2.0
------------

Revision 2.0 is the chip built again on all layers with release 1.1's
function. At the pins and in the registers it is release 1.1 with a new
``CHIP_ID``, by which software tells the three apart:

.. list-table::
   :header-rows: 1

   * - release
     - ``CHIP_ID``
     - ``FUSION`` at 0x06
     - made as
   * - 1.0
     - 0x51D0
     - not in the map
     - the first build
   * - 1.1
     - 0x51D1
     - yes
     - a functional ECO on 1.0's routed layout
   * - 2.0
     - 0x51D2
     - yes
     - a build on all layers

``FUSION`` behaves exactly as section `Release 1.1: fusion with rejection`_
gives it: its reset value, the fusion table, when a write applies, its races
with a sequence start and what a restart or ``rst_n`` does to it. In 2.0 it
is part of the design's RTL and built on the base layers with the rest. Its
four registers are scan registers of their domains, stitched into the chains
like every other register.

Each ``CHIP_ID`` bit comes from its own tie cell, so a later metal-only
revision of 2.0 can carry a ``CHIP_ID`` of its own. Software should compare
all 16 bits.

Nothing else changes at the pins or in the registers. The ports, port timing,
``CONFIG`` (0x0A02, 0x0101 in the one-lane build), the other registers, the
ring protocol, the resets and memory BIST are as given above.

2.0 selects the result buffer entry that a pair is written into from
registers that are decoded a cycle ahead, to shorten a timing path (the
Laager-SLD implementation plan, section *Revision 2.0*). The change can't be
seen at the pins. The result buffer still holds 160 pairs, as ``CONFIG``
bits 15:4 report. It takes the pairs and passes them to the port in the order
that the lanes write them, across its wrap from the last entry to the first,
and never drops or repeats one. A pair takes the same number of cycles from
the lane to the port as in 1.x. A decode pass without a stall still reads
1,027 in ``PASS_CYCLES`` with two decode lanes, ``RESULT_PEAK`` counts as
before, and the ready latency stays N = 4 pairs.
