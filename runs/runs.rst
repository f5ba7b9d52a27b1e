Runs
====

Each run that decided something, newest last. Timing is at the slow corner
(1.08 V, 125 C) unless the column says otherwise, with the locked uncertainty
and 5% derates, from the flow's constraints (``constraints/laager_flow.sdc``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - ``synth-1``
     - 678c4d1
     - synthesis, both lane counts
     -
     -
     -
     -
     -
     - 41,114 cells, 0.819 mm2 (two lanes)
     - ``synth-lane-count.rst``
   * - ``place-1``
     - bd31f72
     - detailed placement
     - -0.23
     - -0.27
     - -0.68 slow, -0.28 fast
     - 0 (trial global route)
     - not routed
     - 57,996 cells, 1.106 mm2, 49.6% of the free core
     - ``place-1.rst``
   * - ``place-2``
     - 0a83457
     - detailed placement with 16 scan chains stitched (CI clone)
     - -0.04
     - -0.08
     - -0.70 slow
     -
     - not routed
     - 58,015 cells, 1.106 mm2, 49.6% of the free core
     - ``place-2.rst``
   * - ``bench-1``
     - 0b9b45f
     - RTL bench and mutants
     -
     -
     -
     -
     -
     -
     - ``bench-1.rst``
   * - ``bench-2``
     - 4d87918
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - ``bench-2.rst``
   * - ``route-1``
     - 5c40a03 to a82932c
     - detailed route, sealed and filled GDS
     - -4.25 (sign-off)
     - -57.0 (sign-off)
     - -3.44 (sign-off, shift)
     - 0
     - 0 (router)
     - 64,035 cells, 1.282 mm2, 69.8% of the core with SRAMs
     - ``route-1.rst``
   * - ``place-3``
     - 56911c5
     - detailed placement in CI's clean clone (``make ci`` passed, 12.9 minutes)
     - +0.09
     - 0.00
     - -0.70 slow
     -
     - not routed
     -
     - this row
   * - ``route-2``
     - ff82f5d to 646229e
     - frozen outline to a sealed and filled GDS, ``make signoff``
     - -2.31 (sign-off)
     - -13.83 (sign-off)
     - -1.12 (sign-off, shift)
     - 0
     - 0 (router); deck clean
     - 66,127 cells, 1.328 mm2, 73.3% of the core with SRAMs
     - ``route-2.rst``
   * - ``bench-3``
     - 2c8d9ca
     - RTL bench, coverage and mutants, with the probe runs as an extra bench
     -
     -
     -
     -
     -
     -
     - ``bench-3.rst``
   * - ``place-4``
     - 6769a96, 7fad26b
     - placement with the units held to their side of the SRAM rows (trial), and lockup latches at their registers
     - -11.61 (trial)
     -
     -
     -
     - not routed
     - 1,594 nets across an SRAM row, against 522
     - ``place-4.rst``
   * - ``power-grid``
     - b98492b to 8a99b0a
     - the supply grid at a 30 um strap pitch, judged on route-2's databases
     -
     -
     -
     -
     -
     - IR drop 1.41%, supply current density 37.0% of the LEF limit on the tree stage
     - ``power-grid.rst``
   * - ``eco-1``
     - f873f84
     - incremental ECO on route-2's routed database
     - -0.72 (sign-off)
     -
     - +0.05 function, -1.09 shift (sign-off)
     -
     - 0 after 648 nets routed again
     -
     - ``eco-1.rst``
   * - ``tree-1``
     - f9e88d6 to 605bb69
     - the project's own core clock tree, tree stage alone on route-2's placement
     - +0.05 (tree stage)
     - 0.00
     - +0.04 (tree stage)
     - 0 at 17.5% (``run3``)
     -
     - insertion 2.83 ns, skew 0.32 ns function and 0.52 ns shift (placement estimates)
     - ``tree-1.rst``
   * - ``route-3``
     - 1a7018a
     - ``make signoff`` in a clean clone: the project's clock tree, the trunk on TopMetal1 and Metal5, the ECO
     - -1.263 (sign-off)
     - -30.28 (sign-off)
     - -0.013 output, fast (sign-off); recovery -0.809
     - 0 at 17.5%
     - 0 (router); deck clean
     - 65,522 cells, 1.227 mm2; SIGNOFF OPEN, 26 checks passed
     - ``route-3.rst``
   * - ``bench-4``
     - 3353a64
     - RTL bench, coverage and mutants, with ``bist_restart`` in the extra bench
     -
     -
     -
     -
     -
     -
     - ``bench-4.rst``
   * - ``trunk-1``
     - a4b6d82
     - the trunk's guides, tested by routing the trunk again on a copy of route-3's ECO database
     -
     -
     -
     -
     - 0 on the trunk nets
     -
     - ``trunk-1.rst``
   * - ``route-4``
     - 3490510
     - ``make signoff`` in a clean clone: SRAM clock leaves at their pins, ``rst_n`` chains in function mode, the ECO on estimated new nets
     - met (sign-off)
     - 0.00 (sign-off)
     - met (sign-off)
     - 0 at 17.4%
     - 0 (router); deck clean
     - SIGNOFF FAIL on stale pending rows; 8 slew and 5 capacitance pins open
     - ``route-4.rst``
   * - ``route-5``
     - 6aa6efd
     - the ECO again on route-4's routed database, with buffers on the detours, then finish and ``make signoff``
     - met (sign-off)
     - 0.00 (sign-off)
     - met (sign-off)
     - 0 at 17.4%
     - 0 (router); deck clean
     - 28 checks passed; 2 capacitance pins open
     - ``route-5.rst``
   * - ``route-6``
     - 653408f
     - ``make signoff`` from global routing: the trunk's new guides, detour search at 90% of the limits, test clock taps
     - +0.128 (sign-off)
     - 0.00 (sign-off)
     - +0.046 fast (sign-off)
     - 0 at 17.4%
     - 0 (router); one antenna net
     - 65,426 cells, 1.227 mm2, 168.0 mW; every slack, clock and electrical item and every own check passes
     - ``route-6.rst``
   * - ``route-7``
     - 62e9e55, 46db110
     - release 1.0: the ECO again with its antenna rounds run out, finish, ``make signoff SIGNOFF_ARGS=--release``
     - +0.128 (sign-off)
     - 0.00 (sign-off)
     - +0.046 fast (sign-off)
     - 0 at 17.4%
     - 0 (router); deck clean, the kit's extra rules not run in a release
     - 65,430 cells, 1.227 mm2, 168.0 mW; SIGNOFF PASS, 30 checks, and every own check
     - ``route-7.rst``
   * - ``eco1-1``
     - ahead of 0a62ece, uncommitted stage
     - ECO 1 on route-7's database: 73 cells by name, 156 nets routed again
     - +0.126 (sign-off)
     - 0.00 (sign-off)
     - +0.046 fast (sign-off)
     - 0
     - three trunk nets open, cut by the router
     - 65,503 cells; equiv and frozen pass
     - ``eco1-1.rst``
   * - ``eco1-2``
     - 0a62ece
     - ECO 1 with the trunk's nets routed again whole, sign-off without DRC
     - +0.126 (sign-off)
     - 0.00 (sign-off)
     - +0.046 fast (sign-off)
     - 0
     - 0 (router), deck not run
     - 65,503 cells, 1.228 mm2, 168.0 mW; every check run passes
     - ``eco1-2.rst``
   * - ``eco1-3``
     - 8e368dd
     - ``make signoff SIGNOFF_ARGS=--release``: release 1.0 again, then ECO 1 from an empty ``build/eco1``
     - +0.126 (sign-off)
     - 0.00 (sign-off)
     - +0.046 fast (sign-off)
     - 0
     - deck clean (release), router clean
     - 1.0 SIGNOFF PASS again; 1.1 29 checks pass, the record lacked one row; a signal net found on TopMetal1
     - ``eco1-3.rst``
   * - ``eco1-4``
     - 7277869
     - release 1.1: ``make signoff SIGNOFF_ARGS=--release``, 1.0 again and ECO 1 with TopMetal1 closed to signals
     - +0.126 (sign-off)
     - 0.00 (sign-off)
     - +0.046 fast (sign-off)
     - 0
     - deck clean (release), router clean
     - 65,503 cells, 1.228 mm2, 168.1 mW; 1.0 SIGNOFF PASS with ``signal_layers`` open; 1.1 SIGNOFF PASS, 30 checks, and every own check
     - ``eco1-4.rst``
   * - ``dev-1``
     - b8a9674 and the flow of 2e7400b, uncommitted
     - revision 2.0 from an empty folder to global routing
     - +0.06
     - 0.00
     - -0.22
     - 0 (after extra iterations)
     - not routed
     - 52.43% placed with 23 spare groups; 202 crossing-net buffers at global routing
     - ``dev-1.rst``
   * - ``rel20-1``
     - 2e7400b
     - release 2.0: ``make signoff SIGNOFF_ARGS=--release`` from an empty folder; stopped at the ECO's extraction
     - not measured
     -
     -
     - 0
     - router clean
     - 166 detour nets without parasitics, since each shared its name with a buffer
     - ``rel20-1.rst``
   * - ``dev-2``
     - e270eb4's ECO on rel20-1's database
     - the ECO and ``signoff run --only`` of the checks without a GDS
     - +0.457 before the ECO (sign-off)
     - 0.00
     - -0.150 removal in shift (sign-off)
     - 0
     - not run
     - crossings, slack (removal) and clocks (slew 170.3 ps) fail; 13 checks pass
     - ``dev-2.rst``
   * - ``dev-3``
     - 898de78
     - tree stage on rel20-1's placement, leaves split by span
     - +0.07
     - 0.00
     - +0.04
     -
     - not routed
     - 2,389 core leaves, 4 over 200 um across
     - ``dev-3.rst``
   * - ``rel20-2``
     - e270eb4
     - release 2.0: ``make signoff SIGNOFF_ARGS=--release`` from an empty folder
     - +0.460 (sign-off)
     - 0.00 (sign-off)
     - -0.150 removal in shift (sign-off)
     - 0
     - deck clean (release), router clean
     - 67,500 cells, 1.253 mm2, 170.2 mW; SIGNOFF FAIL, 26 checks pass, crossings, slack, clocks and record fail; every own check passes
     - ``rel20-2.rst``
   * - ``dev-4``
     - fc205d4's tree stage without the SRAM-row rule
     - tree stage and global routing on rel20-2's placement
     - +0.085 (sign-off's function mode)
     - 0.00
     - +0.324 removal, every mode
     - 0
     - not routed
     - spare registers on the core clock; one node across ``u_bank_b3``, core skew 1.60 ns at global routing
     - ``dev-4.rst``
   * - ``dev-5``
     - fc205d4
     - tree stage and global routing on rel20-2's placement
     - +0.057 (sign-off's function mode)
     - 0.00
     - +0.251 removal, every mode
     - 0
     - not routed
     - 1,080 clones, 2,213 core leaves, widest 199.7 um; core skew 0.87 ns at global routing
     - ``dev-4.rst``
   * - ``check20-1``
     - fc205d4
     - ``make signoff`` from an empty folder
     - +0.395 (sign-off)
     - 0.00 (sign-off)
     - -0.023 hold at fast (sign-off), removal met
     - 0
     - full deck clean, router clean
     - 67,156 cells, 1.245 mm2, 169.4 mW; SIGNOFF FAIL on hold at fast (2 endpoints) and pending rows; every own check passes
     - ``check20-1.rst``
   * - ``check20-2``
     - 10ecb1b
     - ECO with a second round, on check20-1's routed database
     -
     -
     -
     -
     -
     - stopped in the second round with EST-0104
     - ``check20-1.rst``
   * - ``check20-3``
     - f63e4ce
     - ECO (two rounds) and finish on check20-1's routed database; ``signoff run --record``
     - +0.395 (sign-off)
     - 0.00 (sign-off)
     - +0.052 hold at fast (sign-off)
     - 0
     - full deck clean, router clean
     - 67,170 cells, 1.246 mm2, 169.4 mW; SIGNOFF FAIL on its own record row only, 29 checks pass; every own check passes; recorded in ``runs/signoff.csv``
     - ``check20-3.rst``
   * - ``rel20-3``
     - bdd94db
     - release 2.0: ``make signoff SIGNOFF_ARGS=--release`` from an empty folder, then the full DRC deck on its GDS
     - +0.395 (sign-off)
     - 0.00 (sign-off)
     - +0.052 hold at fast (sign-off), removal +0.105
     - 0
     - release deck clean, full deck clean (863 rules, 3,620 s), router clean
     - 67,170 cells, 1.246 mm2, 169.4 mW; SIGNOFF PASS laager, 30 checks; every own check, gate check and floorplan rule passes; final database equal to ``check20-3``'s
     - ``rel20-3.rst``
   * - ``check201-1``
     - 8337be3, ECO and finish at 8ecb581
     - release 2.0.1's first layout; ``make signoff SIGNOFF_ARGS=--record``, stopped in the kit's extra DRC rules
     - +0.115 (flow)
     - 0.00 (flow)
     - -0.0008 hold at fast (sign-off), 1 endpoint
     - 0
     - router clean
     - 10,993 scan registers; a data edge of 1.487 ns left by the ECO (fixed in 8ecb581) and one hold miss after the second ECO round (third round in c01db56); every other check that ran passed
     - ``check201-1.rst``
   * - ``rel201-1``
     - 74be526 to routing, c01db56 ECO and finish, fd5a11b sign-off
     - release 2.0.1: flow from an empty folder, sign-off with the release bars, then the full DRC deck on its GDS
     - +0.115 (sign-off)
     - 0.00 (sign-off)
     - +0.030 hold at fast (sign-off)
     - 0
     - release deck clean, full deck clean (5,340 s), router clean
     - 50,027 synthesized cells, 1.247 mm2, 169.7 mW; SIGNOFF PASS laager, 30 checks; every own check, gate check and floorplan rule passes
     - ``rel201-1.rst``
   * - ``rel202-1``
     - a45eaf2 to routing, 93a2509 ECO and finish (a first ECO at a45eaf2 failed the own clock check), 06798ab sign-off
     - release 2.0.2: flow from an empty folder, sign-off with the release bars, then the full DRC deck on its GDS
     - +0.192 (sign-off, recovery; setup +0.219)
     - 0.00 (sign-off)
     - +0.020 hold at fast (sign-off)
     - 0
     - release deck clean, full deck clean (4,880 s), router clean
     - 50,261 synthesized cells, 1.243 mm2, 168.9 mW; SIGNOFF PASS laager, 30 checks; every own check, gate check and floorplan rule passes; first ECO: core clock skew 0.618 ns, over the limit
     - ``rel202-1.rst``
