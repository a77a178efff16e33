r26: sign-off with the mutant proof
===================================

``make signoff`` and then ``make handoff`` ran in one go on a clean clone of commit 7e53132, with an
empty build folder, on 8 threads. The commit adds the own proof of mutant 11 (r25) to the own checks
of ``make signoff``; the RTL, testbench, constraints and flow are those of r24 (commit 3988bb8).
``make signoff`` ended with exit 0 after 2,809 s, of which the own checks took 538 s. The routed DEF,
the SPEF and the clock script's reports are identical to those of r24 (and r22), so every layout
figure repeats r24. The sign-off gives::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  crossings    3 of 3 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  placement    4 of 4 items passed, 211 s
    PASS  grid         7 of 7 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  electrical   19 of 19 items passed, 376 s
    PASS  slack        36 of 36 items passed, 377 s
    PASS  corners      12 of 12 items passed, 377 s
    PASS  exceptions   3 of 3 items passed, 552 s
    PASS  constrained  19 of 19 items passed, 552 s
    PASS  clocks       16 of 16 items passed, 552 s
    PASS  sdc          21 of 21 items passed, 552 s
    PASS  macros       11 of 11 items passed, 570 s
    PASS  power        4 of 4 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 752 s
    PASS  routing      6 of 6 items passed, 815 s
    PASS  gatesim      24 of 24 items passed, 818 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 929 s
    PASS  lvs          11 of 11 items passed, 1245 s
    PASS  drc          3 of 3 items passed, 1951 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    figures: bench_frame_cycles=1015 bench_latency_cycles=1384 synth_cells=40333 cell_area_um2=5.7307e+05
             wire_length_um=2.9415e+06 power_mw=133.99 setup_slack_ns=0.30524 hold_slack_ns=0.14477
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check catches 28 of 30 in the general draw and 20 of 20 in the control draw, with
survivors 11 and 12, as in r24.

Own checks
----------

::

    own-checks: scan-check passed in 7 s
    own-checks: x-check passed in 2 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 46 s
    own-checks: kit-check passed in 1 s
    utilization: 47.63% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.9% of the rows
    own-checks: utilization-check passed in 9 s
    mutant proof: 11 scheduler                                     PROVED        13 s
    mutant proof: 11 scheduler, estimate compared in every cycle   REFUTED        1 s
    mutant proof: 11 engine                                        PROVED       415 s
    mutant proof: 11 engine, products not assumed equal            REFUTED        2 s
    mutant proof: PASS
    own-checks: mutant-proof passed in 473 s
    own-checks: 538 s in all
    6 passed, 0 failed

The own proof decides mutant 11 as in r25: both claims proved, both wrong claims refuted. The clock
script passed at ss, tt and ff over every sink with the figures of r19.

Hand-off
--------

``make handoff`` wrote the views of release 1.1 and passed its three checks in 338 s, with the same
largest differences as r24 (0.005, 0.004 and 0.002 ns at ss, tt and ff). Every hand-off file is
identical to that of r24, except the dates in the headers of the three SPEF files and of the GDS, and
the logs.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Mutant 12 survives, with no proof in its place (r25).
