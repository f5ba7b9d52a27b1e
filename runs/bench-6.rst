bench-6: pairs lost while core_clk is stopped, every count modulo 16
=====================================================================

Rule of *Laager-SLD interface*, section Pixel port: a pair that finds the
16-entry pixel FIFO full is lost, sets ``ERRORS.PIXEL_OVERFLOW`` and makes
the frame a frame error, and a frame with any other count than 2,048 pixels
is a frame error. The RTL of f6a4d80 (release 2.0.1) counted lost pairs in a
4-bit Gray count on ``pix_clk`` that the core side followed one loss a
cycle. While ``core_clk`` was stopped the count ran round every 16 losses,
so a multiple of 16 lost pairs went unreported (R38 in *Laager-SLD design
review*).

The mended RTL (a45eaf2) carries each loss as a mark bit on a pixel FIFO
entry, so no count of losses crosses the clocks.

The new checks
--------------

.. list-table::
   :header-rows: 1

   * - bench
     - drives
     - requires
   * - design bench, ``+test=frames``, after its existing checks
     - 64 sequences of one frame each: 32 of 1,024 pairs with ``core_clk``
       held low from the ``pix_clk`` edge that brings pair 936, 937 and so
       on to 967, and 32 of 1,040 pairs with the stop 51, 50 and so on to
       20 pairs before the frame's end. ``core_clk`` runs again 0.5 to 2 us
       (from the run's random sequence) after ``pix_fval`` falls, and
       nothing else arrives before. Each sequence is closed by the next
       start.
     - ``ERRORS`` 0x0041 and ``FRAME_ERROR_COUNT`` 1 in a read 1 us after
       ``core_clk`` runs again, then ``CLEAR_ERRORS``; every window of
       source 0 (Pixel port, Sequences and windows)
   * - core unit bench (``tests/unit/core_tb.sv``), one and two lanes
     - 36 such sequences, 18 of each length (stops from pair 940 and from 38
       pairs before the end), ``core_clk`` running again 1 us after the
       frame
     - at least one loss report and exactly one frame error per sequence,
       from the core's event outputs
   * - ``pix_rx`` unit bench
     - the existing stalled-core part: two frames with the core taking
       nothing, then two sequences
     - every run of lost entries is marked, on the entry before it
       (``lost_after``) or the entry after it (``lost_before``), and no
       entry is marked without a loss before it

At least 20 pairs arrive while ``core_clk`` is stopped, more than the FIFO
can take, so every trial loses pairs. How many depends on the FIFO's fill
at the stop, which the bench can't see from the pins. A diagnostic build of
the design bench on f6a4d80's RTL, which printed its lost count after each
trial (not committed), showed that the count drops by 0 to 2 from one stop
point to the next, so one pass of 16 stop points can step over a value;
the run therefore sweeps two passes on each frame length.

Results
-------

On f6a4d80's RTL (a copy of the tree at that commit with the new bench
files, built in ``/var/cache``), seed 1:

.. code-block:: text

   test=frames  FAIL  BENCH FAIL frames: core_clk stopped from pair 948 of a 1024-pair frame to after its
                      end: register 0x09 reads 0x0001, expected 0x0041
                      BENCH FAIL frames: core_clk stopped from pair 995 of a 1040-pair frame to after its
                      end: register 0x09 reads 0x0001, expected 0x0041

These two are the trials with 64 and 32 lost pairs. With seeds 2 to 6 the
run fails in 5, 5, 5, 6 and 4 trials. The first version of the sweep (20
and 24 stop points, a45eaf2) failed on f6a4d80 only in the trial that lost
exactly 16 pairs of the 1,040-pair frame, where ``ERRORS`` read 0x0000:
that frame counted 1,024 pairs and was taken as good. The core unit bench
fails on f6a4d80 with each lane count:

.. code-block:: text

   core_lanes2  core_clk stopped from pair 1012 of 1040: 0 loss reports, 0 frame errors
   core_lanes1  core_clk stopped from pair 949 of 1024: 0 loss reports, 1 frame errors

On the mended RTL every check passes: ``+test=frames`` with seeds 1 to 4
(68 windows checked in each), the core unit bench with one and two lanes
(36 loss reports and 37 frame errors over the bench in each, 36 of them from
these trials), and the ``pix_rx`` unit bench with seeds 1 to 6 (65 to 67
entries lost in 2 gaps, with 2 or 3 marks).

``+test=frames`` now takes about 4 s of CPU time, about 2 s more than
before, and its watchdog is 3 ms of simulated time.

Gaps
----

- The bench can't show from the pins that every count modulo 16 was
  reached in a run; the diagnostic build showed the counts of seed 1 on
  f6a4d80, and the failures of seeds 1 to 6 show that the multiples of 16
  were among them.
- The window of a sequence whose only bad frame lost exactly 16 pairs is
  not checked by itself: each trial's sequence has one frame and is closed
  by the next start, so its window has source 0 in either case. The frame
  error that makes the window source 0 is checked.
- A stop across two frame ends, where a loss is carried by a waiting frame
  end (``lost_after``), is exercised by the ``pix_rx`` unit bench only.
