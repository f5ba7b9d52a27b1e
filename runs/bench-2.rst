bench-2: coverage and the mutant survivors answered
===================================================

Coverage of the RTL by the twelve runs, from
``signoff run signoff/laager.toml --only coverage`` on commit 4d87918
(58 s):

.. code-block:: text

   98.755 % (at least 90), 793 of 803 covered
   98.547 % (at least 90), 339 of 344 covered

No exclusion is used. The five branches not reached are a BIST miscompare
(only a faulty SRAM reaches it), the saturation of ``PASS_CYCLES`` (about
600 us of ``res_ready`` held low, left out to keep the runs short) and a
``BIST_ABORT`` inside the nine-cycle drain or the select cycle of BIST, which
ring frames 32 cycles apart cannot hit unless ``core_clk`` stops there.

The bench was then sharpened for the survivors of ``bench-1``. The sustained
run checks ``PASS_CYCLES`` exactly (2,048 / lanes + 3 = 1,027), the
``ready_random`` run bounds it for a pass that ``res_ready`` stalls, the
``bist`` run bounds BIST's length with pixel starts that it must ignore and
accept, and the ``ring`` run ends with a test-mode phase in which the ring
works from ``core_clk`` and the non-scan result outputs stay at 0. Each new
check was seen to fail on a deliberately broken copy of the RTL.

Mutants went from 26 to 28 of 30 and from 17 to 18 of 20 in control logic.
Four survivors are left, and no pin-level test can reach them. Three drop
BIST reads or select (``mbist.sv:68``, ``mbist.sv:149``, ``bank_port.sv:122``)
and change nothing at the pins while the SRAM has no fault, because a good
sequence's bright frame writes every word without reading it. The fourth is a
decode lane's clock-gate enable stuck at 1 (``dec_lane.sv:118``), which costs
power only.

The twelve runs took 29 s in sign-off's bench check under load (13 to 17 s on
a quiet machine), against the 40 s limit.
