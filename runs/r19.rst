r19: release 1.0
================

``make signoff`` and then ``make handoff`` ran in one go on a clean clone of commit 3ddf1fa, with an
empty build folder, on 8 threads. ``make signoff`` built synthesis, floorplan, placement, clock tree,
routing, ECO and GDS, ran the whole sign-off in both modes at every corner (``signoff run
signoff/spe.toml -j 8 --out build/signoff/full``), the own checks on the routed netlist and the clock
script at ss, tt and ff, and ended with exit 0 after 2,485 s. The routed DEF is identical to that of
r18. The sign-off gives::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  crossings    3 of 3 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  grid         7 of 7 items passed, 226 s
    PASS  placement    4 of 4 items passed, 243 s
    PASS  antenna      1 of 1 items passed, 247 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  electrical   19 of 19 items passed, 310 s
    PASS  slack        36 of 36 items passed, 311 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  power        4 of 4 items passed, 453 s
    PASS  exceptions   3 of 3 items passed, 507 s
    PASS  constrained  19 of 19 items passed, 508 s
    PASS  clocks       16 of 16 items passed, 511 s
    PASS  sdc          21 of 21 items passed, 512 s
    PASS  macros       11 of 11 items passed, 595 s
    PASS  routing      6 of 6 items passed, 662 s
    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  rtl          7 of 7 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  lvs          11 of 11 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 2068 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

    figures: setup_slack_ns=0.30524 hold_slack_ns=0.14477 power_mw=133.99 cell_area_um2=5.7307e+05
             wire_length_um=2.9415e+06 synth_cells=40333 bench_frame_cycles=1015 bench_latency_cycles=1384
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC note says that density was not checked (integration notes, section Metal fill), and the
mutant check passes with survivors 11, 12, 20 and 24 of the general draw and 92 of the control draw
(r17).

Own checks
----------

::

    own-checks: scan-check passed in 8 s
    own-checks: x-check passed in 4 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 59 s
    check_kit_wrappers: PASS (3 wrappers, 17 sources)
    own-checks: kit-check passed in 2 s
    utilization: 47.63% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.9% of the rows
    own-checks: utilization-check passed in 13 s
    5 passed, 0 failed

The testbench passed on the routed netlist (the sign-off's gatesim, 24 of 24 items: twelve runs from
random and all-ones starts) and on the IHP reference netlist (``make ihp-bench``, 12 of 12 runs). The
clock script passed at every corner, over every sink:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min, mean, max, skew (ns)
     - ``cfg_clk`` min, mean, max, skew (ns)
   * - ss 100 C 1.60 V
     - 3.211, 3.343, 3.540, 0.329
     - 3.244, 3.368, 3.578, 0.333
   * - tt 25 C 1.80 V
     - 1.832, 1.940, 2.062, 0.229
     - 1.883, 1.947, 2.073, 0.190
   * - ff -40 C 1.95 V
     - 1.273, 1.365, 1.461, 0.188
     - 1.316, 1.365, 1.454, 0.138

The worst paths are those of r18, on the same layout.

Hand-off
--------

``make handoff`` wrote the views of release 1.0 and checked them, with exit 0 after 266 s::

    handoff sdc: spe_max.spef leaves 206 drivers unannotated (0 with a load), 0 in part
    sdc check: build/handoff/spe_func.sdc passed (2 clocks)
    sdc check: build/handoff/spe_shift.sdc passed (2 clocks)
    sdc check: build/handoff/ihp/spe_func.sdc passed (2 clocks)
    compare: largest difference over all bits 0.005 ns, tolerance 0.020 ns
    abstract check: VDD 76 straps from y 27.2 to 2067.2
    abstract check: VSS 77 straps from y 13.6 to 2080.8
    abstract check: 211 signal pins, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    3 passed, 0 failed

The timing view against the routed block at ss, worst bit of each arc:

.. list-table::
   :header-rows: 1

   * - Arc
     - Worst bit
     - View (ns)
     - Block (ns)
     - Difference (ns)
   * - ``in_data`` setup
     - ``in_data[11]``
     - -1.040
     - -1.040
     - 0.000
   * - ``in_data`` hold
     - ``in_data[7]``
     - 2.096
     - 2.095
     - 0.001
   * - ``trace_data`` clock to output
     - ``trace_data[5]``
     - 5.620
     - 5.619
     - 0.001
   * - ``trace_data`` clock to output, early
     - ``trace_data[28]``
     - 4.382
     - 4.385
     - -0.003
   * - ``axi_wdata`` setup
     - ``axi_wdata[10]``
     - -0.639
     - -0.640
     - 0.001
   * - ``axi_wdata`` hold
     - ``axi_wdata[16]``
     - 2.254
     - 2.253
     - 0.001
   * - ``axi_rdata`` clock to output
     - ``axi_rdata[3]``
     - 4.642
     - 4.643
     - 0.000
   * - ``axi_rdata`` clock to output, early
     - ``axi_rdata[20]``
     - 3.770
     - 3.774
     - -0.004

The comparison is a check of the view, not of timing closure. Its tolerance of 20 ps is under half
the 50 ps hold uncertainty. On the layouts before commit 60d05b3, whose leaf nets shared their buffers'
names, the same check failed by up to 105 ps, which found the SPEF read fault described in r16.

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``spe.gds``
     - 136,560 kB
   * - ``spe.v``
     - 7,603 kB
   * - ``spe.lef``
     - 100 kB
   * - ``spe_max.spef``, ``spe_nom.spef``, ``spe_min.spef``
     - 83,181, 82,437 and 81,808 kB
   * - ``spe_ss_100C_1v60.lib``
     - 479 kB
   * - ``spe_func.sdc``, ``spe_shift.sdc``
     - 97 kB each
   * - ``ihp/spe.v``, ``ihp/spe_func.sdc``
     - 7,722 kB and 67 kB

Each SDC, the netlist, the abstract and the Liberty view name release 1.0 in their headers. The GDS
and the SPEF files carry no release mark.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Five mutants survive (r17).
