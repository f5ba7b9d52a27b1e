bench-5: scan_en in function, windows owed until sent, BIST_START meeting a start
=================================================================================

Three rules of *Laager-SLD interface* had no test in the design's bench, and
the RTL of 4f21a17 breaks all three. ``scan_en`` was tied to 0 in the bench,
although section Ports says it is read only while ``test_mode`` is 1. No run
read ``STATUS.WINDOWS_OWED`` while a window's last pairs were still in the
result buffer, and the 255-window limit was only tested with every window
still unwritten. No run started a sequence in the core cycle in which a
``BIST_START`` arrives.

The mended RTL (working tree, the RTL of commit 1ca76c9) takes the clock gates' test enable and every
scan select from ``scan_en`` AND ``test_mode``, counts a window as owed until
its last pair has left the result buffer for the port's output register, and
refuses ``BIST_START`` in a cycle that accepts a sequence start. We wrote the
new checks from the interface, ran them on both, and added them to existing
runs of the design's bench, so that sign-off's gate-level simulation will
repeat them on the synthesized and final netlists. The bench still has twelve runs with the same
names, and ``scripts/run_bench.sh``, ``design.json`` and the extra bench are
unchanged.

The new checks
--------------

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - requires
   * - ``stale_words``
     - ``test_mode`` 0 and ``scan_en`` 1 from time 0, before ``rst_n``
       falls, for the whole run
     - every window of the run as with ``scan_en`` at 0, which includes two
       decoded windows compared pair by pair (Ports)
   * - ``lost_frame``
     - ``test_mode`` 0 and ``scan_en`` toggled at random 2 ns after every
       ``core_clk`` edge, from time 0, from a random sequence of its own
     - the same (Ports)
   * - ``ready_random``
     - after the six quick starts, ``res_ready`` low, ``RESTART`` to close
       the open sequence, then ``res_ready`` high until all but 150 pairs
       of its source-0 window have been taken (the buffer entries in
       ``CONFIG`` less 10, so 6 in the one-lane build), and low again
     - ``STATUS`` 0x0040 2 us later, and 0x0000 in a read sent 1 us after
       the last pair of the window (STATUS, Registers)
   * - ``ready_random``
     - after the existing 260 starts with ``res_ready`` low (255 windows
       owed), ``CLEAR_ERRORS``, the same hold-back on the first window, then
       one more start
     - ``ERRORS`` 0x0010 (``WINDOW_OVERFLOW``) and ``STATUS`` 0x0040, so no
       sequence active (Sequences and windows, STATUS)
   * - ``bist``
     - at its end, 72 trials: a ``BIST_START`` frame after 0 to 19 idle ring
       bits, and a sequence start whose sampling ``pix_clk`` edge lies 50 to
       60, 60 to 70, and so on up to 130 to 140 ns after the ``ring_clk`` edge
       that samples the frame's stop bit, eight rounds of the nine offsets.
       ``STATUS`` and ``ERRORS`` are read 2 us after the stop bit, then one
       write of ``RESTART`` with ``CLEAR_ERRORS``
     - either ``STATUS`` bits 2:0 at 0x1 with ``ERRORS`` 0x0008
       (``BIST_REFUSED``), and then a source-0 window from the restart, or
       ``STATUS`` bits 5:0 at 0x04 with ``ERRORS`` 0, and no window. After
       the sweep every window has arrived, ``ERRORS`` is 0 and ``STATUS``
       bits 0 to 2 and 6 are 0 (Where requests meet, Memory BIST, CONTROL)

The hold-back stops ``res_ready`` once the receiver has the set number of
pairs, so up to five more pairs pass with the ready latency. The bench fails
on its own timing if the window is already complete or more than five pairs
past the mark. Holding back fewer pairs than the buffer has entries puts the
whole rest of the window in the buffer, so the old count has nothing left to
wait for.

The ``ring_clk`` grid is five ``pix_clk`` periods, so within one run the
start lies at the same fraction of a ``pix_clk`` period after the stop bit.
The nine offsets and the idle ring bits move ``core_clk`` against both
edges, and the run's seed sets the ``pix_clk`` phase against the ring. The
bench fails if the starts of the sweep do not cover 60 to 120 ns after the
stop bit.

Results
-------

On the RTL of 4f21a17 (worktree at that commit with the new ``tb/*.sv``
copied in, built in ``/var/cache/laager-tb-before``), each new check fails.
The runs were repeated with ``+verilator+error+limit+10000`` to get past the
first failure, since Verilator stops at the first ``$error``.

.. code-block:: text

   test=stale_words  BENCH FAIL receiver: window 0 (EXACT of case 2) pair 0: got d1 source 3 phase 0x014c,
                     d0 source 3 phase 0x011d, expected d1 source 0 phase 0x0000, d0 source 0 phase 0x0000
   test=lost_frame   BENCH FAIL receiver: window 1 (EXACT of case 0) pair 0: got d1 source 0 phase 0x0000,
                     d0 source 0 phase 0x0000, expected d1 source 0 phase 0x0000, d0 source 1 phase 0x00bd
   test=ready_random BENCH FAIL ready_random: last pairs of a window in the result buffer: register 0x08
                     reads 0x0000, expected 0x0040 under mask 0x007f
                     BENCH FAIL ready_random: start with the last pairs of the first of 255 windows unsent:
                     register 0x09 reads 0x0000, expected 0x0010 under mask 0xffff
                     BENCH FAIL ready_random: start with the last pairs of the first of 255 windows unsent:
                     register 0x08 reads 0x0041, expected 0x0040 under mask 0x007f
   test=bist         BENCH FAIL bist: sequence start 87.594 ns after the stop bit of BIST_START: the start was
                     accepted, and STATUS 0x0045, ERRORS 0x0000, expected BIST refused
                     (5 of the 72 trials, four at 87.594 ns and one at 97.594 ns)

``lost_frame``'s first window is source 0 and matches, and its first decoded
window fails from pair 0. ``bist`` also fails with seeds 2 to 5, in 6, 8, 7
and 4 of the 72 trials, and ``ready_random`` and ``lost_frame`` with seed 2.

On the mended RTL (working tree, the same RTL as commit 1ca76c9) every run
passes, with these lines from the logs:

.. code-block:: text

   test=bist          BIST_START sweep: 33 starts accepted with BIST refused, 39 ignored with BIST running,
                      57.594 to 137.594 ns after the stop bit
   test=ready_random  10 windows checked, at most 2 pairs after res_ready was seen low

``bist`` with seeds 2 to 5 and ``ready_random``, ``lost_frame`` and
``stale_words`` with seed 2 pass as well. The full bench with
``BENCH_JOBS=4 bash scripts/run_bench.sh``:

.. code-block:: text

   test=sustained               PASS    2.2 s
   test=ready_random            PASS    4.8 s
   test=frames                  PASS    3.0 s
   test=lost_frame              PASS    2.9 s
   test=stale_words             PASS    2.6 s
   test=restart                 PASS    1.9 s
   test=bist                    PASS    2.9 s
   test=params                  PASS    2.9 s
   test=ring                    PASS    1.9 s
   test=reset_traffic           PASS    2.7 s
   test=reset_min,seed=3        PASS    2.1 s
   test=reset_crossing          PASS    3.3 s
   test=bist_fault              PASS    1.6 s
   test=clock_gates             PASS    2.9 s

The machine was shared with other jobs (load average 5 to 8 on 15 cores), so
wall times vary by up to a second a run. To compare, we built the bench of
4f21a17 on the same mended RTL in a second folder and ran its twelve runs
and the new bench's, one run at a time and alternating, twice.

.. list-table::
   :header-rows: 1

   * - twelve runs of the design's bench
     - bench of 4f21a17
     - new bench
   * - ``scripts/run_bench.sh``, all runs (separate builds)
     - 36.0 s
     - 31.9 s, 33.2 s
   * - alternating, first pass
     - 33.3 s
     - 38.2 s
   * - alternating, second pass
     - 34.2 s
     - 34.5 s
   * - ``bist`` alone, both passes
     - 2.7 s, 2.5 s
     - 3.8 s, 3.2 s

The only run with a lasting cost is ``bist``, whose 72 trials of about
9.2 us add some 0.66 ms of simulated time and 0.7 to 1.1 s. The two
``ready_random`` checks add only their waits and a few ring accesses. The
other differences are the load. Every measurement is below the 40 s of the bench, but the worst one leaves
1.8 s.

What is not checked
-------------------

- The one-lane build (``DECODE_LANES = 1``). The bench may not override
  parameters, so no run selects it. The hold-back takes its count from
  ``CONFIG`` and would leave 6 pairs in the 16-entry buffer there.
- The overflowing start's "gives no window" is shown by ``WINDOW_OVERFLOW``
  and ``SEQUENCE_ACTIVE`` 0 only. Draining the 255 owed windows would take
  2.6 ms at the port, so the run discards them with ``rst_n`` as before, and
  no frames follow that start.
- ``WINDOWS_OWED`` is read at two points of one window, not polled over
  the whole of it.
- The ``BIST_START`` sweep covers starts after the stop bit only, from 50 to
  140 ns. Starts before it, and from 140 ns to 1 us after it, are not swept.
  The ``pix_clk`` phase against the ring is the run's own (seed 1 in the
  design's bench).
- ``scan_en`` is held or toggled in function only. Scan shift and capture
  through the new gate are left to the scan shift simulation, and the new
  runs were not simulated on netlists here, since the flow has not been run
  on the mended RTL.
