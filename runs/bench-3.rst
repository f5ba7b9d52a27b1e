bench-3: stuck SRAM bits, idle clock gates and the register map
================================================================

After ``bench-2`` four mutants survived. Three drop BIST reads or the BIST
select (``mbist.sv:68``, ``mbist.sv:149``, ``bank_port.sv:122``), and the
fourth holds the clock-gate enable of a decode lane at 1 (``dec_lane.sv:118``).
None of them changes a pin while the SRAMs are good, so no pin-level run could
catch them. Coverage missed the BIST miscompare, the saturation of
``PASS_CYCLES`` and a ``BIST_ABORT`` in the drain or select cycles of BIST.

Cause and fix
-------------

A stuck bit needs a faulty SRAM, and an idle gate can only be seen inside
the chip. The design's own bench must not reach inside the design (sign-off
simulates it on netlists too), so these checks live in two runs of a second
build of the same bench. ``tb/laager_probes.sv`` binds a probe into every
instance of the kit's SRAM core model and of the clock-gate cell
``sg13g2_slgcp_1``. Each probe finds its bank or lane from the wrapper names
in its own path, which works on the RTL and on the flattened netlists of the
mutant check alike.

``bist_fault`` plants one stuck bit (random word, bit and value) in the SRAM
array of each bank that a pattern names and runs BIST. The patterns 0xFF,
0xAA, 0xCC and 0xF0 name every bank and then each bit of the bank number, so
the bank order of ``BIST_FAIL`` is checked too, and a last run with no fault
must pass and clear ``BIST_FAIL``.

``clock_gates`` fails on any edge through a bank or lane gate while the
specification leaves that block idle: every gate with no traffic, the other
projector's banks and both decode lanes during each frame, every read gate
during the two bright frames (which write without reading), the banks and
accumulation lanes while a source-0 window leaves, and the lanes during
BIST. A frame's check starts 300 ns after ``pix_fval`` rises. The run also
fails if any of the 20 gates never passed an edge, so no check can pass
empty.

The design's own bench gained three things. ``ready_random`` ends with a pass
that ``res_ready`` stalls for 600 us and expects ``PASS_CYCLES`` at 65,535 and
``RESULT_PEAK`` at the 160 buffer entries. ``bist`` sweeps ``BIST_ABORT`` over
the first 16 core cycles after ``BIST_START``: ``core_clk`` stops before the
start frame, runs a counted burst of edges, and the abort frame is sent while
it is stopped again. Aborts that meet the start still crossing overrun and
are lost (the first two), every later one must end BIST with
``BIST_DONE`` and ``BIST_ABORTED``. ``ring`` now reads all 128 addresses
against the register table of *Laager-SLD interface* (section Registers),
writes every bit of each read-write register alone and all together, writes
every read-only and unmapped address and reads the whole map again.

Results
-------

Both runs are on commit 2c8d9ca. The first is
``signoff run signoff/laager.toml --only bench,coverage,mutants -j 3 --out
build/h1-signoff``, with the design's own bench alone. The second is the same
on a trial copy of the configuration that adds the probe build as an
``[[extra_bench]]`` with the runs ``bist_fault`` and ``clock_gates``.

.. code-block:: text

   own bench:  lines    99.751 % (at least 90), 801 of 803 covered; not rtl/bank_port.sv:191, rtl/bank_port.sv:192
               branches 99.709 % (at least 90), 343 of 344 covered; not rtl/bank_port.sv:191 (if)
               mutants  28 of 30 caught, 18 of 20 in control logic; survivors 28, 29, 99, 102
   with probes: lines   100 % (at least 90), 803 of 803 covered
               branches 100 % (at least 90), 344 of 344 covered
               all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
               control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
               note: all: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - figure
     - ``bench-2`` (4d87918)
     - own bench (2c8d9ca)
     - with the probe runs (2c8d9ca)
   * - lines
     - 793 of 803 (98.8%)
     - 801 of 803 (99.8%)
     - 803 of 803 (100%)
   * - branches
     - 339 of 344 (98.5%)
     - 343 of 344 (99.7%)
     - 344 of 344 (100%)
   * - mutants, all
     - 28 of 30
     - 28 of 30
     - 30 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
     - 20 of 20
   * - survivors
     - 28, 29, 99, 102
     - 28, 29, 99, 102
     - none

``bist_fault`` caught 28, 29 and 99, and ``clock_gates`` caught 102 and
mutant 4 (bank A1's write-gate enable stuck at 1), which ``bench-2`` had set
aside as a change of idle RAM pins. No coverage exclusion is used.

On a quiet machine the fourteen runs took 22 s together (the twelve of the
design's bench 20 s, ``ring`` 1.1 s, ``bist`` 1.3 s and ``ready_random``
2.9 s of it). In sign-off, under the load of the other checks, the bench
check took 161 s with its build, coverage 159 s and mutants 486 s. The
trial run with the probe build took 201 s, 204 s and 391 s. ``bist``,
``bist_fault``, ``clock_gates``, ``ready_random`` and ``ring`` also passed with
seeds 2 to 5. The twelve runs of the design's bench, with the longer
``ready_random``, ``bist`` and ``ring``, pass on the synthesised and final
netlists of ``route-2`` as well (``signoff run signoff/laager.toml --only
gatesim -j 3``, 24 of 24 items, 204 s).

Each new check fails on a bad input
-----------------------------------

``tests/unit/bench_broken_rtl.sh`` builds broken copies of the RTL with the
probes, in ``build/bench/broken``, and runs the run that must catch each. The
first four are the survivors themselves, the rest break the other new checks.
All ten fail.

.. list-table::
   :header-rows: 1

   * - copy
     - run
     - first failure
   * - ``dec_lane_gate``, decode lane enable at 1
     - ``clock_gates``
     - the gate of decode lane 0 passed an edge with no traffic after reset
   * - ``bist_no_reads``, BIST writes only
     - ``bist_fault``
     - ``STATUS`` 0x0018 (``BIST_PASS``) with stuck bits in all banks
   * - ``bist_select``, no BIST select while BIST runs
     - ``bist_fault``
     - ``STATUS`` 0x0018 with stuck bits in all banks
   * - ``bank_b1_bist_read``, bank B1 never reads in BIST
     - ``bist_fault``
     - ``BIST_FAIL`` 0x00DF, expected 0x00FF
   * - ``acc_lane_gate``, accumulation lane enable at 1
     - ``clock_gates``
     - the gate of accumulation lane 0 passed an edge with no traffic
   * - ``bright_frame_reads``, banks read in bright frames
     - ``clock_gates``
     - the read gate of bank A0 passed an edge in frame 0
   * - ``pass_counter_wraps``
     - ``ready_random``
     - ``PASS_CYCLES`` 0x117B, expected 0xFFFF
   * - ``abort_in_drain``, abort ignored in the drain cycles
     - ``bist``
     - ``STATUS`` 0x0004 (still running) after an abort 3 core edges in
   * - ``abort_in_select``, abort ignored in the select cycle
     - ``bist``
     - ``STATUS`` 0x0004 after an abort 10 core edges in
   * - ``agree_reset``, ``AGREE_TOLERANCE`` resets to 65
     - ``ring``
     - ``AGREE_TOLERANCE`` reads 0x0041, expected 0x0040

Open
----

Sign-off counts an extra bench for coverage and mutants but not at a release,
where the design's own bench alone gives 99.8% of lines, 99.7% of branches
and 90.0% of mutants in both draws. The BIST miscompare and the four BIST and
gate survivors are then out of reach again. The probe runs are not simulated
on the netlists, since gate-level simulation takes only the design's own
bench.

The probes depend on names in the kit's models (``SRAM_1P_behavioral_bm_bist``
with its ``memory`` array and ``CLK_MUX``, and the ``GCLK`` pin of
``sg13g2_slgcp_1``). If a kit release renames them, the build or the probe
count fails. Nothing passes silently.

The gate checks leave out what the specification does not settle: the
accumulation lanes during a decode pass, and the decode lanes while a
source-0 window leaves. ``RESULT_PEAK`` at exactly 160 after the long stall
follows from the plan's rule that the pass stops reading only when the buffer
would overflow. The interface gives no figure for it. Of the abort sweep only
the order is checked (lost aborts first), not how many core cycles a write
takes to cross.
