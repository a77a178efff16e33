r28: sign-off with the proof of both survivors
==============================================

``make signoff`` and then ``make handoff`` ran in one go on a clean clone of commit b64f1d6, with an
empty build folder, on 8 threads. The commit adds the own proof of mutant 12 (r27) to the own proof
that ``make signoff`` runs; the RTL, testbench, constraints and flow are those of r26 (commit 7e53132).
``make signoff`` ended with exit 0 after 2,800 s, of which the own checks took 725 s. The routed DEF,
the final netlist, the timing views and every figure of the sign-off's report are identical to those
of r26, so every layout figure repeats r26. The sign-off gives::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  crossings    3 of 3 items passed, 141 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  antenna      1 of 1 items passed, 215 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   19 of 19 items passed, 265 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  corners      12 of 12 items passed, 267 s
    PASS  macros       11 of 11 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 490 s
    PASS  exceptions   3 of 3 items passed, 490 s
    PASS  constrained  19 of 19 items passed, 490 s
    PASS  sdc          21 of 21 items passed, 499 s
    PASS  power        4 of 4 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 698 s
    PASS  routing      6 of 6 items passed, 843 s
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  lvs          11 of 11 items passed, 1089 s
    PASS  drc          3 of 3 items passed, 1769 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    figures: bench_frame_cycles=1015 bench_complex_multipliers=3 bench_latency_cycles=1384
             synth_cells=40333 die_area_um2=6.1011e+06 core_area_um2=5.9958e+06 cell_area_um2=5.7307e+05
             wire_length_um=2.9415e+06 power_mw=133.99 period_ns=13.333 setup_slack_ns=0.30524 hold_slack_ns=0.14477
             timed_endpoints=32834 exceptions=7 excepted_endpoints=8 max_delays_ns=13.333
             frame_cycles_at_three_multipliers=1015
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check catches 28 of 30 in the general draw and 20 of 20 in the control draw, with
survivors 11 and 12, as in r26: the command's proof still decides neither.

Own checks
----------

::

    own-checks: scan-check passed in 7 s
    own-checks: x-check passed in 3 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 60 s
    own-checks: kit-check passed in 1 s
    utilization: 47.63% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.9% of the rows
    own-checks: utilization-check passed in 14 s
    mutant proof: 11 scheduler                                                         PROVED        16 s
    mutant proof: 11 scheduler, estimate compared in every cycle                       REFUTED        1 s
    mutant proof: 12 structure                                                         HOLDS          2 s
    mutant proof: 12 structure, buffer R given part R+1                                BROKEN         2 s
    mutant proof: 12 structure, held inputs from no register                           BROKEN         3 s
    mutant proof: 12 sample words held while valid                                     PROVED         0 s
    mutant proof: 12 sample words held while valid, a load before the valid            REFUTED        0 s
    mutant proof: 12 overlap buffer 0                                                  PROVED         0 s
    mutant proof: 12 overlap buffer 0, words equal but for bit 31                      REFUTED        0 s
    mutant proof: 12 overlap buffer 1                                                  PROVED         0 s
    mutant proof: 12 overlap buffer 2                                                  PROVED         0 s
    mutant proof: 12 decimator                                                         PROVED       136 s
    mutant proof: 12 decimator, sample words compared before every edge                REFUTED       19 s
    mutant proof: 11 engine                                                            PROVED       393 s
    mutant proof: 11 engine, products not assumed equal                                REFUTED        2 s
    mutant proof: PASS
    own-checks: mutant-proof passed in 640 s
    own-checks: 725 s in all

The own proof decides both survivors: mutant 11 as in r25 and r26, mutant 12 as in r27, and all
seven wrong claims are refuted or fail. The clock script passed at ss, tt and ff over every sink with
the figures of r19.

Hand-off
--------

``make handoff`` wrote the views of release 1.1 and passed its three checks in 322 s, with the same
largest differences as r26 (0.005, 0.004 and 0.002 ns at ss, tt and ff). Every hand-off file is
identical to that of r26, except the dates in the headers of the three SPEF files and of the GDS, and
the logs.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Mutants 11 and 12 survive the sign-off's own mutant check; they are proved only by the project's
  own proof, which starts from zeros as the command's proof does.
