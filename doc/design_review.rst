Laager-SLD design review
========================

Findings against *Laager-SLD implementation plan*, each shown by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 29 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1, result FIFO too small
     - Two lanes write 1,024 pairs in 8,896 ns while the port drains one per
       10 ns, so 137 wait at the last write, plus 2 to 3 for the pointer
       synchronizers. The 128 planned entries stalled the pass about 13
       cycles (1,037 x 2 = 2,074 against 2,056).
     - high
     - At least 144 entries, planned at 160 with Gray pointers of even
       modulus. Decode reads stop at an almost-full threshold that leaves room
       for every pair already read, since those words are cleared.
     - ``+test=sustained``, which prints ``decode_cycles``, ``decode_lanes``
       and ``result_fifo_peak`` against the goal
   * - R2, commands and status crossed only at a sequence start
     - A BIST start written with no sensor traffic never reached ``mbist``, a
       restart could not end a pass stalled by ``res_ready`` low, and status
       was read one sequence late.
     - high
     - Writes cross at once through a request and acknowledge toggle and
       commands act at once. Parameters move to the working copy at an
       accepted start, status crosses back continuously, and BIST starts only
       when idle.
     - ``+test=bist``, ``+test=restart``, ``+test=params``
   * - R3, restart cleared the two sides of a FIFO apart
     - With 40 pairs queued (write pointer 84, read pointer 44) the write
       side was cleared two cycles first, a six-bit Gray jump that the read
       side could catch mixed and answer with stale pairs. A stopped
       ``pix_clk`` left the pixel side never cleared.
     - high
     - Restart asserts both sides of ``pix_rx`` together and asynchronously,
       each is released through its own synchronizer, and neither takes data
       until both are out of reset. ``res_fifo`` is no longer reset by
       restart (R14).
     - ``+test=reset_crossing``, ``+test=restart``
   * - R4, result stream lost its window alignment
     - A restart after 700 of 1,024 pairs, or a start dropped during a pass,
       left the receiver counting pairs of the next window into the old one
       from then on.
     - high
     - Every start seen gives exactly one 1,024-pair window in order, and a
       bad or dropped sequence gives a source-0 window without reading the
       banks. A ``rst_n`` in mid-window needs a receiver reset, as the
       integration notes say.
     - the receiver model in every run, chiefly ``+test=restart`` and
       ``+test=lost_frame``
   * - R5, die too small for the pad ring
     - With a 70 um bond pad and a 70 um seal-ring offset outside each 180 um
       I/O cell, the east edge needed 24 x 80 + 2 x 180 + 2 x 140 = 2,560 um
       against the planned 2,300 um, and the ring's inner opening (1,610 um)
       was narrower than the core.
     - high
     - Pads rebalanced to 21, 18, 23 and 22 per edge. Each die side is the
       larger of the pad bound and the core plus 2 x 320 um and the core
       ring, about 2.5 x 2.7 mm with two lanes.
     - ``scripts/check_floorplan.py`` and the placed layout
   * - R6, output load above the pads' max_capacitance
     - ``sg13g2_IOPadOut30mA`` allows 2.63 pF at the slow corner, and every
       output drives 5 pF, so the capacitance check fails.
     - high as raised
     - Not adopted as proposed (2.6 pF or less), since 5 pF is the real board
       load and the pads' delay tables reach 30 pF. Each output pad's pad pin
       is listed under ``[[timing.macro_pin]]`` with that reason.
     - the sign-off electrical check with those pins listed, and the output
       budgets at 5 pF
   * - R7, short or long frames
     - A bright frame four pairs short after power-up left random words that
       later frames updated and the pass sent as valid. A lost pair shifted
       the rest of the frame, and a 2,050-pixel frame wrapped onto pixel 0.
     - medium
     - ``frame_seq`` counts exactly 2,048 pixels, discards the excess and
       marks a miscounted sequence bad. A 4-bit count in the state word masks
       every pixel that did not see all 15 frames.
     - ``+test=frames``, ``+test=stale_words``
   * - R8, one-lane build
     - In natural order pixels 0 and 1 both need banks that read on even
       cycles, so four pixels took six cycles (3,072 a pass), and no place
       held a lane that reads both channels.
     - medium
     - Read order 0, 2, 1, 3, 4, 6, 5, 7, the lane in the central band with a
       registered read path from each channel, and results held until an even
       and an odd pixel make a pair.
     - ``+test=sustained`` at the chosen lane count
   * - R9, ready handshake premise
     - The plan claimed the round trip through two pads exceeds 10 ns, but
       the pads give about 4.8 ns. A receiver that needs 5 ns of setup still
       can't return ready within about 4.5 ns of ``res_clk``.
     - medium, partly adopted
     - Premise corrected. ``res_ready`` stays synchronized and the interface
       states a ready latency of N = 4 pairs.
     - ``+test=ready_random``
   * - R10, core too small at 52% utilization
     - 0.65 mm2 of logic and 0.38 to 0.45 mm2 of two-lane FIFO need about
       2.0 mm2 of free area beside 1.36 mm2 of SRAMs and halos, so the
       1.76 x 1.78 mm core was about 0.3 mm2 short.
     - medium
     - The core is derived from that area, about 1.78 x 2.0 mm, with 10 um
       halos, channels of about 300 um and a central band of about 500 um.
     - ``scripts/check_floorplan.py`` and the placed layout
   * - R11, SRAM input hold
     - ``A_DIN`` needs 1.03 to 1.08 ns of hold at slow and ``A_ADDR`` about
       0.9 ns, against about 0.35 ns from a register at the pins. Slack was
       about -0.75 ns at slow and -0.30 ns at fast on some 1,100 paths.
     - medium
     - ``A_BM`` and ``A_BIST_BM`` tied high, and one or two delay cells on
       each other input, shared ahead of the fan-out where the value is
       common, with room beside each macro.
     - hold at the SRAM pins at both corners in the placed run and in
       sign-off
   * - R12, ring frame cut by a reset
     - A ``rst_n`` while a frame for another chip passes through cuts it
       short, and the next chip could take it as a write of zero.
     - low
     - ``ring_out`` is idle during reset and every frame carries a parity
       bit, with the stop bit of R15.
     - ``+test=ring``
   * - R13, one lost sensor frame
     - The sensor loses a frame, so 29 frames arrive and then a start. The
       decoder either waited for a 30th frame that never came or took the
       next sequence's bright frame as the 30th and sent a wrong window as
       valid.
     - high
     - A start before the 30th frame ends makes the old sequence bad, whose
       window has source 0, and is accepted. Only starts between the end of
       frame 30 and the end of the pass are dropped.
     - ``+test=lost_frame``
   * - R14, restart emptied the result buffer
     - A restart at pair 700 of a window cleared ``res_fifo`` with pairs of
       that window still queued, although the port must complete every
       window, so the receiver lost its count.
     - high
     - ``res_fifo``, ``res_tx`` and the window bookkeeping are outside
       restart. The rest of the current window and every owed window go out
       with source 0.
     - ``+test=restart``
   * - R15, parity alone passes cut ring frames
     - A frame cut by a reset continues as idle zeros, and with even parity
       about half of such frames still check correctly.
     - medium
     - Every frame ends with a stop bit of 1, which a cut frame lacks, and
       ``ring_in`` is ignored until 32 idle bits have arrived after reset.
     - ``+test=ring``
   * - R16, parameters changed under the last pixels of a window
     - A start accepted just after a pass ends loads new parameters while the
       last pixels of the previous window are still in the 12-stage CORDIC
       pipeline, so one window is fused with two settings.
     - medium
     - The decode lanes keep their own parameter copy, loaded at pass start.
     - ``+test=params``
   * - R17, simultaneous switching of the result pads
     - The 36 result data pads of 30 mA can switch together and return
       through two IOVSS pads. Taking 1.5 nH for the return path and a 1 ns
       edge, 36 x 30 mA gives an estimated ground bounce of about 1.6 V.
     - high as raised, not confirmed
     - None needed for the inputs. The transistor-level simulation of the
       whole pad ring with 3 nH bonds gives at most 1.28 V of IOVSS bounce
       (fast corner), but a quiet input's core-side output moves only 19 mV
       and ``res_clk`` gains no edge, because the input level shifters work
       on the core supply. The 30 mA drivers do ring at about 300 MHz:
       falling data settle 3.91 ns after ``res_clk`` at the fast corner,
       inside the 5.0 ns budget with 1.09 ns left. The result port
       therefore uses 16 mA pads (``res_clk`` too), whose data settle within
       0.46 ns at every corner. Their Liberty delay into 5 pF at slow is
       3.43 / 3.25 ns against 3.56 / 3.44 ns, and the output budget sees only
       the rise-to-fall difference (0.18 ns). 4 mA pads are ruled out by
       their 7.22 ns transition at slow.
     - ``tests/sso/run.sh`` (ngspice, three corners, fails on a quiet-input
       glitch over 10% of VDD or an extra ``res_clk`` edge)
   * - R18, two parameter writes and a start (release 1.1)
     - ``FUSION`` = 1, then ``AGREE_TOLERANCE`` = 200 one idle bit later,
       then a sequence start 20 ns after the second frame. The start is
       taken in the core about 60 ns later, before the second write arrives
       there (about 120 ns), so the window runs with ``REJECT`` = 1 and the
       old tolerance of 64. The first draft of the 1.1 section promised both
       new values for the next window.
     - medium
     - The specification promises both new values only to a start 1 us or
       more after the later write's frame; an earlier start may use one new
       and one old value.
     - Specification text. The bench writes parameters well before the next
       start (``+test=params``); the race itself is not simulated.
   * - R19, start and ``FUSION`` write at the same time (release 1.1)
     - The first draft gave the outcome of a write that "reaches the core in
       the cycle of an accepted start", which no pin shows and which reads
       two ways.
     - medium
     - Stated at the pins: a start within 1 us of the end of the write's
       frame uses either value, the same for the whole window and every
       lane; from 1 us on, the new value. The review also asks that 1.0's
       75 ns figure for ``RESTART`` and a start be checked against late
       synchronizer resolution; that was not done.
     - Specification text; ``+test=params`` checks a write during a window
       against the next window
   * - R20, ``RESTART`` while a ``FUSION`` write crosses (release 1.1)
     - ``RESTART`` is itself a ring write. With ``core_clk`` running the
       crossing ends long before the next frame; with it stopped the
       ``CONTROL`` write is refused with ``RING_OVERRUN`` and no restart
       happens. The draft said that the write completes and the restart
       acts.
     - medium
     - Two rows: a ``CONTROL`` write during the crossing is not done and
       sets ``RING_OVERRUN``; a ``RESTART`` after a ``FUSION`` write keeps
       ``REJECT`` on both sides.
     - ``+test=ring`` (a write while the one before crosses)
   * - R21, one-lane ``CONFIG`` value (release 1.1)
     - The draft gave 0x0102 for the one-lane build; one lane and 16
       entries is 0x0101, as in 1.0.
     - low
     - Corrected to 0x0101.
     - Specification text
   * - R22, scan domain of the new ring-side register (release 1.1)
     - The draft stitched each new register into the nearest chain. The
       ring-side ``REJECT`` sits among core registers, so it could have
       entered a ``core_clk`` run with no lockup latch on either side.
     - medium
     - Each new register follows a register of its own clock and reset
       domain whose successor in the chain is a register of the same run.
     - The ECO stage (``eco/eco1.tcl`` stops otherwise), the scan flush and
       the floorplan's chain rules on the ECO's database
   * - R23, number of new registers (release 1.1)
     - The draft named five registers, one per lane; the one-lane build has
       one lane copy. Synthesis keeps one lane copy for both lanes in the
       two-lane build too.
     - low
     - Four registers in either build.
     - ``equiv`` on the ECO's netlist against the resynthesized RTL
   * - R24, writes to read-only addresses (release 1.1)
     - With ``CONFIG`` (0x05) between writable addresses, a range test for
       "writable" would let a ``CONFIG`` write cross and set
       ``RING_OVERRUN``. The draft did not say that it must not.
     - low
     - Only ``CONTROL``, ``MIN_MODULATION``, ``AGREE_TOLERANCE``,
       ``SAT_LEVEL`` and ``FUSION`` writes cross; others never set
       ``RING_OVERRUN``.
     - ``+test=ring``
   * - R25, reference model (release 1.1)
     - The bit-exact model had no ``REJECT``, so it contradicted the 1.1
       fusion table for disagreeing pixels.
     - low
     - The 1.1 model takes ``REJECT``.
     - ``tests/test_model.py`` in the patched copy
   * - R26, clock of a used spare register (revision 2.0)
     - The draft tied the spare register's clock low and had a change hook
       it to the nearest leaf with room. On 1.0's tree, 2,036 of the 2,184
       core leaves sit behind a clock gate, and at 31 of 36 band and channel
       grid points the nearest leaf with room is gated, for example a clone
       of a result buffer entry's gate that opens once in 160 pairs. A
       sequencer copy of ``REJECT`` hooked there would almost never load.
     - high
     - ``rel20-2`` then showed the nearest ungated core leaf with room up to
       662 um from a spare register (group 13). Since then every spare
       register's ``CLK`` is a sink of the ungated core clock from the tree
       stage on, placed and balanced like any other register. A change that
       extends a gated register keeps that clock and makes the gate's enable
       a load enable with the group's mux (``D = enable ? new : Q``). Only a
       change in another clock domain moves ``CLK``.
     - ``spare_cells`` gives each spare register's leaf and its distance and
       fails where a ``CLK`` is not on an ungated core leaf (seen on
       ``spare_damage.tcl``'s copy). ``check20-1`` and the release run
       ``rel20-3``: 23 spare registers on ungated core leaves, the farthest leaf 118 um away, 0.272 mW of clock
       power with the 45 clock cells that serve only them. The load enable
       is specification text only.
   * - R27, utilization with spares (revision 2.0)
     - 52.5% of the free area is 1,114,779 um2. 1.0 placed 1,104,019 um2,
       2.0's RTL synthesizes to about 6,000 um2 more logic without buffers,
       and 41 spare groups take 7,290 um2, which gives about 52.6%. The
       utilization rule would round to 53%.
     - high
     - The plan gives a budget from 2.0's own placed area. The reach becomes
       350 um, placement ends with an area recovery on paths with slack, and
       the strips beside the SRAMs get a group only where a register lies
       beyond the bands' reach.
     - ``utilization`` on 2.0's ``3_place.odb``, with the placed area before
       and after the spares in the flow log
   * - R28, spare capacity by the register file (revision 2.0)
     - ECO 1's register-file part needs about 42 two-input gates, four XOR
       and three muxes. Within 250 um of that cluster there are two groups,
       with 18 two-input gates, two XOR and two muxes. About five groups, out
       to about 450 um, carry it.
     - medium
     - The worked example gives the count of each type near the register
       file and the reach that such a change needs. Reach is the rule for a
       single term, not for a whole function.
     - Specification text only (plan, *Spare cells*); no trial change was run
   * - R29, antennas in a metal-only change (revision 2.0)
     - A spare register's ``CLK`` has a gate area of 0.2418 um2, so at the
       cumulative ratio of 200 about 242 um of Metal2 wire may join it before
       a diffusion does. A hookup of up to 250 um, or to a leaf further away,
       can break the rule, and a diode is a base-layer cell.
     - medium
     - A metal-only change mends antennas with jumpers
       (``repair_antennas -jumper_only``) or by taking the wire up a layer
       near the gate, never with diodes. A change that uses a spare register
       in the core clock domain adds no wire at ``CLK``, since the tree
       stage has clocked it from a leaf of its own (R26), so only its ``D``
       and ``RESET_B`` hookups count.
     - ``spare_cells`` for the clocking (``check20-1`` and ``rel20-3``: the farthest spare
       register's leaf 118 um away, routed by the flow with its antenna
       repair, and sign-off's antenna check passed). Specification text for
       the change itself; the antenna check of that change's own sign-off
   * - R30, reset of a used spare register (revision 2.0)
     - The draft gave the fanout rule for ``CLK`` only. On 1.0's database 98
       of the 194 drivers of register ``RESET_B`` pins already drive eight,
       so the nearest reset driver breaks the fanout limit about half the
       time, and the pixel domain has two resets (``pix_rst_n`` and the
       receiver's, which ``RESTART`` also asserts).
     - medium
     - ``RESET_B`` joins a reset driver of the domain with room under the
       fanout limit, and the plan names each domain's reset by what it must
       clear.
     - Specification text only; the change's sign-off (``electrical``,
       recovery and removal) and the four-state reset check
   * - R31, ``dont_touch`` on a used spare (revision 2.0)
     - OpenROAD stops (ODB-0369, ODB-0370) when a pin of a ``dont_touch``
       instance is connected or disconnected, and the draft gave no step that
       clears the flag.
     - low
     - The change clears ``dont_touch`` on each spare that it uses and lists
       those spares under ``[frozen]``'s exceptions.
     - Specification text only
   * - R32, ``spare_cells`` against a later change (revision 2.0)
     - The check wanted each ``CHIP_ID`` tie to drive exactly one input and
       every spare tied and open, so it would fail on the plan's own 0x51D3
       example and on any change that uses a spare.
     - low
     - The check holds every ``CHIP_ID`` tie to the fanout limit and counts
       the read-logic inputs on ties of each value against the specified
       value, and it holds only the spares not listed as used
       (``--used``) to the tie and open rules.
     - ``spare_cells`` and its bad input
   * - R33, strips that get a group (revision 2.0)
     - The plan gave a group to a strip beside the SRAMs where a register
       lies beyond the bands' reach, and the flow to every strip that holds
       a register (44 groups on 1.0's placement against 40). The plan also
       named the spine beside A2 and B2, where 1.0's farthest register is
       beside A3 and B3.
     - low
     - One rule, the plan's, in the flow. The count is a result of the run.
     - ``spare_cells`` (reach and count)
   * - R34, one-lane build (revision 2.0)
     - 2.0 keeps the two-lane outline, in which one-lane logic would fill
       about 29% of the free area, and the plan gave the write select as
       10 x 16 only.
     - low
     - The one-lane build is an RTL and bench option of 2.0. Its result
       buffer of 16 entries has one row of 16 columns.
     - ``make units`` (the core bench with one lane and the result buffer's
       bench with 16 entries, with the select assertions)
   * - R35, ``scan_en`` read in function (release 2.0.1)
     - With ``test_mode`` 0 and ``scan_en`` 1, 2.0 opened every bank, lane
       and result-buffer clock gate, so registers that hold through a closed
       gate loaded in every cycle, and pair ``i`` of a window carried pixels
       ``2i+6`` and ``2i+7``. In the netlist every scan select hung on the
       ``scan_en`` pad, so the whole state would move one place along the
       chains.
     - high
     - One AND of ``scan_en`` and ``test_mode`` behind the pads drives the
       clock gates' test enable and every scan select.
     - ``+test=stale_words`` (held at 1 from before ``rst_n``),
       ``+test=lost_frame`` (toggled), both also at gate level
   * - R36, windows owed until written, not until sent (release 2.0.1)
     - ``WINDOWS_OWED`` fell when a window's last pair was written into the
       result buffer, with up to 160 pairs still to leave, and a start with
       255 windows owed at the port was given a 256th window.
     - medium
     - The windows still owed count down when a window's last pair leaves
       the buffer's head, seen through a toggle synchronized into
       ``core_clk``. The windows still to be written keep the source-0
       writes and the sequence window's place.
     - ``+test=ready_random`` (``STATUS`` with the last 150 pairs held back,
       and the overflowing start)
   * - R37, a start and ``BIST_START`` in one core cycle (release 2.0.1)
     - In the cycle in which the command reached ``mbist`` with a start at
       the head of the pixel FIFO, both were taken: ``STATUS`` 0x45, BIST
       ran beside the sequence and its frames were lost.
     - medium
     - ``sequencer_idle`` is 0 in a cycle that accepts a start, so the
       command is refused.
     - ``+test=bist`` (72 trials, 50 to 140 ns after the stop bit)
   * - R38, losses counted across the clocks (release 2.0.2)
     - ``pix_rx`` counted lost pairs in a 4-bit Gray count on ``pix_clk``,
       and the core reported one loss a cycle while its synchronized copy
       differed from the count reported. While ``core_clk`` was stopped the
       count ran round every 16 losses, so a multiple of 16 lost pairs set
       no ``PIXEL_OVERFLOW``, and a 1,040-pair frame that lost 16 counted
       1,024 pairs and was taken as good.
     - high
     - No count of losses crosses the clocks. Each pixel FIFO entry carries
       two mark bits, set on the entry written next after a loss or on the
       waiting marker that the loss follows, and ``frame_seq`` reports the
       loss when it takes the entry. The other counts that cross from
       ``pix_clk`` can't run round during a stop (plan, Banks and slots).
     - ``+test=frames`` (64 one-frame sequences with the stop moved a pair
       at a time), the core unit bench with one and two lanes, the
       ``pix_rx`` unit bench

The runs named ``+test=NAME`` belong to the top-level testbench
(``tb/laager_tb.sv``). The README keeps the status of each run.
