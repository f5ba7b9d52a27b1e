bench-4: CONTROL commands that meet a running BIST
===================================================

No bench run covered three rows of *Laager-SLD interface* (section Where
requests meet): ``BIST_START`` while BIST runs, ``RESTART`` and
``BIST_START`` in one ``CONTROL`` write, and ``RESTART`` during BIST. The
``bist`` run sends a second ``BIST_START`` but only checks that it sets no
``BIST_REFUSED``, and ``restart`` checks ``BIST_ABORTED`` after a restart but
not ``BIST_DONE``, nor that the next run is a full one.

The new run
-----------

``+test=bist_restart`` drives four cases over the ring with no pixel traffic.
The expected outcomes come from the sections CONTROL, STATUS, ERRORS, Where
requests meet and Resets of the interface and the BIST procedure of the
integration notes.

.. list-table::
   :header-rows: 1

   * - case
     - checked
   * - ``BIST_START``, and a second one 20 us later
     - ``STATUS`` 0x0004 after the second, ``ERRORS`` 0, and ``STATUS``
       0x0018 at the end of the first run, when a restarted run would still
       be running
   * - ``CONTROL`` = 0x0003, 10 us into a run
     - ``STATUS`` 0x0028 2 us later and again a full run's time later, so no
       new run started, ``ERRORS`` 0 and ``BIST_FAIL`` 0
   * - ``CONTROL`` = 0x0003 with BIST idle
     - a full run to a pass, as below
   * - ``RESTART`` 40 us into a run, then ``BIST_START``
     - ``STATUS`` 0x0028, ``ERRORS`` 0 and ``BIST_FAIL`` 0 after the restart,
       then a full run to a pass

A full run shows ``STATUS`` 0x0004 2 us after its command (bits 3 to 5
cleared by the start), still 0x0004 2.5 us before 5,120 core cycles after
the command's stop bit, and 0x0018 1.5 us after 1 us plus 5,300 cycles, with
``BIST_FAIL`` and ``ERRORS`` at 0. March C- makes 10 x 512 accesses to a
single-port bank, so no run can end before 5,120 cycles, and the bound of
5,300 is the one the ``bist`` run uses. The margins cover the 1 us that a
command may take to act and the 1 us that ``STATUS`` may be old. At the end
``WINDOW_COUNT`` is 0 and no pair has arrived, because no restart found a
sequence to close.

Where the run is listed
-----------------------

The design's bench already has twelve runs, the most that sign-off takes, so
``bist_restart`` is listed with the probe runs as the third run of the
``[[extra_bench]]`` in the sign-off configuration. It needs no probe. The
bench check runs the design's bench alone, so ``--only bench`` does not run
``bist_restart``. Coverage and mutants do, and gate-level simulation does not.
``scripts/run_bench.sh`` does not list it either, and it is run there by name.

Results
-------

All on the files of commit 3353a64.

.. code-block:: text

   $ BENCH_BUILD=build/h7-script bash scripts/run_bench.sh test=bist_restart
   test=bist_restart            PASS    0.5 s
   - Verilator: $finish at 292us; walltime 0.461 s; speed 635.276 us/s

   $ signoff run signoff/laager.toml --only bench --out build/h7-bench -j 4
   PASS  bench        17 of 17 items passed, 52 s

   $ signoff run signoff/laager.toml --only mutants,coverage --out build/h7-mut -j 4
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 400 s
   coverage lines     100 % (at least 90), 803 of 803 covered
   coverage branches  100 % (at least 90), 344 of 344 covered
   mutants all        100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Seeds 2 to 5 pass as well. The RTL meets every check of the run, so no
mismatch with the interface was found. Coverage and the mutant score are the
same as in ``bench-3``, which had already reached every line, branch and
mutant.

The checks fail on a bad input
------------------------------

Five copies of ``rtl/mbist.sv``, each broken in one place, were built in
``build/h7-broken`` with the design's bench and run with
``+test=bist_restart``. All five fail. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - copy
     - first failure
   * - a second ``BIST_START`` restarts the run
     - ``STATUS`` 0x0004, expected 0x0018, at the end of the first run
   * - ``BIST_START`` while BIST runs sets ``BIST_REFUSED``
     - ``ERRORS`` 0x0008 after the second ``BIST_START``
   * - 0x0003 while BIST runs starts a new run
     - ``STATUS`` 0x0004, expected 0x0028
   * - the next run resumes where the last one stopped
     - ``STATUS`` 0x0018 2 us after a ``BIST_START``, expected 0x0004
   * - ``RESTART`` does not abort BIST
     - ``STATUS`` 0x0004, expected 0x0028, after 0x0003 while BIST runs

Open
----

``bist_restart`` is not part of the bench check, of gate-level simulation or
of a release, where an extra bench does not count. The abort points are fixed
at 10 us and 40 us into a run; the first core cycles of BIST are swept only
for ``BIST_ABORT``, by the ``bist`` run.
