r24: sign-off of the fourth mutant pass
=======================================

``make signoff`` and then ``make handoff`` ran in one go on a clean clone of commit 3988bb8, with an
empty build folder, on 8 threads. The commit adds the testbench segment ``unload_r2`` (r23) to
release 1.1 (r22, commit 7f18d6b); the RTL, constraints and flow are unchanged. ``make signoff``
ended with exit 0 after 2,330 s. The routed DEF is identical to that of r22 (and r19), so every
layout figure repeats r22. The sign-off gives::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  crossings    3 of 3 items passed, 182 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  antenna      1 of 1 items passed, 269 s
    PASS  placement    4 of 4 items passed, 294 s
    PASS  parasitics   3 of 3 items passed, 339 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  corners      12 of 12 items passed, 341 s
    PASS  slack        36 of 36 items passed, 341 s
    PASS  macros       11 of 11 items passed, 370 s
    PASS  power        4 of 4 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 549 s
    PASS  clocks       16 of 16 items passed, 549 s
    PASS  constrained  19 of 19 items passed, 549 s
    PASS  sdc          21 of 21 items passed, 549 s
    PASS  routing      6 of 6 items passed, 691 s
    PASS  rtl          7 of 7 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 742 s
    PASS  ir           2 of 2 items passed, 853 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  lvs          11 of 11 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1918 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    figures: bench_frame_cycles=1015 bench_latency_cycles=1384 synth_cells=40333 cell_area_um2=5.7307e+05
             wire_length_um=2.9415e+06 power_mw=133.99 setup_slack_ns=0.30524 hold_slack_ns=0.14477
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check catches 28 of 30 in the general draw and 20 of 20 in the control draw, with
survivors 11 and 12 (r23). Lines and branches are covered to 99.7% and 98.0%. The segment
``unload_r2`` gives 61 cycles in the ``onebin`` run on the RTL and on both netlists of the
gate-level runs (all four starts); the ``onebin`` run now takes about 46 s on the final netlist,
against 39 s in r22.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r24
   * - Setup slack, func ss; hold slack, ff
     - +0.305 ns, +0.145 ns
     - +0.305 ns, +0.145 ns
   * - Port skew; IR drop, VDD; power at tt
     - 0.204 ns, 0.354%, 134.0 mW
     - 0.204 ns, 0.354%, 134.0 mW
   * - Mutants, general and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Sign-off time
     - 2,289 s
     - 2,330 s

Own checks
----------

::

    own-checks: scan-check passed in 9 s
    own-checks: x-check passed in 3 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 56 s
    own-checks: kit-check passed in 1 s
    utilization: 47.63% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.9% of the rows
    own-checks: utilization-check passed in 13 s
    5 passed, 0 failed

The clock script passed at ss, tt and ff over every sink with the figures of r19.

Hand-off
--------

``make handoff`` wrote the views of release 1.1 and checked them, with exit 0 after 396 s::

    sdc check: build/handoff/spe_func.sdc passed (2 clocks)
    sdc check: build/handoff/spe_shift.sdc passed (2 clocks)
    sdc check: build/handoff/ihp/spe_func.sdc passed (2 clocks)
    compare: ss_100C_1v60 largest difference over all bits 0.005 ns, tolerance 0.020 ns
    compare: tt_025C_1v80 largest difference over all bits 0.004 ns, tolerance 0.020 ns
    compare: ff_n40C_1v95 largest difference over all bits 0.002 ns, tolerance 0.020 ns
    abstract check: build/handoff/spe.lef passed
    3 passed, 0 failed

Every hand-off file is identical to that of r22 byte for byte, except the dates in the header of the
three SPEF files and of the GDS, and the logs. The views keep the release number 1.1, since the
design did not change.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Two mutants survive (r23), and no proof settles them.
