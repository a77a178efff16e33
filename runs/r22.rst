r22: release 1.1, final run
===========================

``make signoff`` and then ``make handoff`` ran in one go on a clean clone of commit 7f18d6b, with an
empty build folder, on 8 threads. The commit adds the testbench segment ``load_r2`` to the release
run r21 (commit a25b9e7), and the run record r20. ``make signoff`` ended with exit 0 after 2,289 s.
The routed DEF is identical to that of r21 and r19, so every layout figure repeats r21. The sign-off
gives::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  crossings    3 of 3 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  antenna      1 of 1 items passed, 197 s
    PASS  grid         7 of 7 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 313 s
    PASS  electrical   19 of 19 items passed, 314 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  corners      12 of 12 items passed, 315 s
    PASS  placement    4 of 4 items passed, 320 s
    PASS  constrained  19 of 19 items passed, 552 s
    PASS  clocks       16 of 16 items passed, 552 s
    PASS  exceptions   3 of 3 items passed, 552 s
    PASS  power        4 of 4 items passed, 553 s
    PASS  sdc          21 of 21 items passed, 554 s
    PASS  rtl          7 of 7 items passed, 720 s
    PASS  macros       11 of 11 items passed, 759 s
    PASS  gatesim      24 of 24 items passed, 795 s
    PASS  routing      6 of 6 items passed, 839 s
    PASS  ir           2 of 2 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  lvs          11 of 11 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1857 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    figures: setup_slack_ns=0.30524 hold_slack_ns=0.14477 power_mw=133.99 cell_area_um2=5.7307e+05
             wire_length_um=2.9415e+06 synth_cells=40333 bench_frame_cycles=1015 bench_latency_cycles=1384
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check catches 27 of 30 in the general draw and 20 of 20 in the control draw, with
survivors 11, 12 and 24 (r20). Lines and branches are covered to 99.7% and 98.0%. The DRC note says
that density was not checked (integration notes, section Metal fill).

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - Setup slack, func ss; hold slack, ff
     - +0.305 ns, +0.145 ns
     - +0.305 ns, +0.145 ns
   * - Port skew; IR drop, VDD; power at tt
     - 0.204 ns, 0.354%, 134.0 mW
     - 0.204 ns, 0.354%, 134.0 mW
   * - Mutants, general and control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - Sign-off time
     - 2,160 s
     - 2,289 s

Own checks
----------

::

    own-checks: scan-check passed in 9 s
    own-checks: x-check passed in 3 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 71 s
    own-checks: kit-check passed in 1 s
    utilization: 47.63% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.9% of the rows
    own-checks: utilization-check passed in 16 s
    5 passed, 0 failed

The testbench passed on the routed netlist (gatesim, 24 of 24 items) and on the IHP reference netlist
(12 of 12 runs), and the clock script passed at ss, tt and ff over every sink with the figures of
r19.

Hand-off
--------

``make handoff`` wrote the views of release 1.1 and checked them, with exit 0 after 384 s::

    sdc check: build/handoff/spe_func.sdc passed (2 clocks)
    sdc check: build/handoff/spe_shift.sdc passed (2 clocks)
    sdc check: build/handoff/ihp/spe_func.sdc passed (2 clocks)
    compare: ss_100C_1v60 largest difference over all bits 0.005 ns, tolerance 0.020 ns
    compare: tt_025C_1v80 largest difference over all bits 0.004 ns, tolerance 0.020 ns
    compare: ff_n40C_1v95 largest difference over all bits 0.002 ns, tolerance 0.020 ns
    abstract check: build/handoff/spe.lef passed
    3 passed, 0 failed

The netlist, the abstract, the three timing views and the SDC of the func mode are identical to
those of r21 byte for byte. The GDS differs only in the dates of its library and structure records
(553 of 13.8 million records), by a comparison of the records.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Three mutants survive (r20).
