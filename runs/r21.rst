r21: release 1.1
================

``make signoff`` and then ``make handoff`` ran in one go on a clean clone of commit a25b9e7, with an
empty build folder, on 8 threads. ``make signoff`` built synthesis, floorplan, placement, clock tree,
routing, ECO and GDS, ran the whole sign-off in both modes at every corner, the own checks on the
routed netlist and the clock script at ss, tt and ff, and ended with exit 0 after 2,160 s. The
routed DEF is identical to that of r19 (release 1.0): only the testbench, the hand-off views and the
documents changed since. The sign-off gives::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  bench        16 of 16 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  crossings    3 of 3 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  placement    4 of 4 items passed, 220 s
    PASS  grid         7 of 7 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  electrical   19 of 19 items passed, 267 s
    PASS  corners      12 of 12 items passed, 268 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  antenna      1 of 1 items passed, 379 s
    PASS  power        4 of 4 items passed, 482 s
    PASS  clocks       16 of 16 items passed, 559 s
    PASS  exceptions   3 of 3 items passed, 559 s
    PASS  constrained  19 of 19 items passed, 559 s
    PASS  sdc          21 of 21 items passed, 559 s
    PASS  macros       11 of 11 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 690 s
    PASS  routing      6 of 6 items passed, 747 s
    PASS  ir           2 of 2 items passed, 905 s
    PASS  rtl          7 of 7 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 935 s
    PASS  lvs          11 of 11 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1776 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    figures: setup_slack_ns=0.30524 hold_slack_ns=0.14477 power_mw=133.99 cell_area_um2=5.7307e+05
             wire_length_um=2.9415e+06 synth_cells=40333 bench_frame_cycles=1015 bench_latency_cycles=1384
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC note says that density was not checked (integration notes, section Metal fill). The mutant
check catches 27 of 30 in the general draw and 19 of 20 in the control draw, with survivors 11, 12
and 24 and control mutant 92 (r20). Lines and branches are covered to 99.7% and 98.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (release 1.0)
     - r21 (release 1.1)
   * - Setup slack, func ss
     - +0.305 ns
     - +0.305 ns
   * - Hold slack, ff
     - +0.145 ns
     - +0.145 ns
   * - Port skew
     - 0.204 ns
     - 0.204 ns
   * - IR drop, VDD
     - 0.354%
     - 0.354%
   * - Power, workload at tt
     - 134.0 mW
     - 134.0 mW
   * - Mutants, general and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Sign-off time
     - 2,485 s
     - 2,160 s

Own checks
----------

::

    own-checks: scan-check passed in 9 s
    own-checks: x-check passed in 2 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 48 s
    own-checks: kit-check passed in 1 s
    utilization: 47.63% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.9% of the rows
    own-checks: utilization-check passed in 11 s
    5 passed, 0 failed

The testbench, with the new ``boundary_r2`` segment in its ``two_due`` run, passed on the routed
netlist (the sign-off's gatesim, 24 of 24 items) and on the IHP reference netlist (12 of 12 runs).
The clock script passed at every corner over every sink, with the figures of r19 to the picosecond
(3.211 to 3.540 ns and 0.329 ns of skew for ``clk`` at ss).

Hand-off
--------

``make handoff`` wrote the views of release 1.1 and checked them, with exit 0 after 348 s. Each
timing view was written in a session that loaded only its own corner::

    sdc check: build/handoff/spe_func.sdc passed (2 clocks)
    sdc check: build/handoff/spe_shift.sdc passed (2 clocks)
    sdc check: build/handoff/ihp/spe_func.sdc passed (2 clocks)
    compare: ss_100C_1v60 largest difference over all bits 0.005 ns, tolerance 0.020 ns
    compare: tt_025C_1v80 largest difference over all bits 0.004 ns, tolerance 0.020 ns
    compare: ff_n40C_1v95 largest difference over all bits 0.002 ns, tolerance 0.020 ns
    abstract check: 211 signal pins, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Arc, worst bit
     - ss view (ns)
     - tt view (ns)
     - ff view (ns)
   * - ``in_data`` setup
     - -1.040
     - -0.799
     - -0.588
   * - ``in_data`` hold
     - 2.096
     - 1.300
     - 0.899
   * - ``trace_data`` clock to output
     - 5.620
     - 3.087
     - 2.057
   * - ``axi_rdata`` clock to output
     - 4.642
     - 2.532
     - 1.682

The ff view's clock to output is 2.057 ns against 5.620 ns at ss, so it carries no slow delays.
The three views are 489,858, 567,436 and 579,793 bytes. The other views match r19 in size, and each
SDC, the netlist, the abstract and the Liberty views name release 1.1 in their headers. The GDS and
the SPEF files carry no release mark.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Four mutants survive (r20).
