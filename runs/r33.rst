r33: release 1.3
================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` ran in one go on a clean clone of
commit 87d8482, with an empty build folder, on 8 threads. The layout is layout 4 of r32: the
registers that share an enable behind clock gates of synthesis, each a leaf driver of the tree, the
unit gates split by load at the root, and a tie cell beside every constant input. Its DEF and netlist
are byte for byte those of layout 4. The sign-off wrote its figures to ``runs/signoff.csv`` (the
record check is therefore not applicable in this run) and gives::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  crossings    3 of 3 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  antenna      1 of 1 items passed, 193 s
    PASS  grid         7 of 7 items passed, 213 s
    PASS  macros       11 of 11 items passed, 278 s
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  electrical   19 of 19 items passed, 285 s
    PASS  corners      12 of 12 items passed, 285 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  constrained  19 of 19 items passed, 394 s
    PASS  exceptions   3 of 3 items passed, 394 s
    PASS  clocks       16 of 16 items passed, 395 s
    PASS  sdc          21 of 21 items passed, 397 s
    PASS  power        4 of 4 items passed, 622 s
    PASS  rtl          7 of 7 items passed, 709 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1035 s
    PASS  lvs          11 of 11 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 1742 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=1015 bench_complex_multipliers=3 bench_latency_cycles=1384
             synth_cells=38118 die_area_um2=6.1011e+06 core_area_um2=5.9958e+06 cell_area_um2=5.3316e+05
             wire_length_um=2.9252e+06 power_mw=124.65 period_ns=13.333 setup_slack_ns=0.48627
             hold_slack_ns=0.13045 timed_endpoints=34373 exceptions=7 excepted_endpoints=10
             max_delays_ns=13.333 frame_cycles_at_three_multipliers=1015
    SIGNOFF PASS spe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Nothing is pending: ``signoff/pending`` is empty, and the power goal is met (124.65 mW against
127.0 mW). The clock-pin slew goal (117.8 ps against 130 ps) and the setup goal (+0.486 ns against
+0.30 ns) are met too. The ``rtl`` check rests 1,062 of its 24,563 compare points on random cycles,
the decimator's products, against 996 in release 1.2. The mutant check was run again and leaves
general mutants 11 and 12 undecided as before; the own proof decides both.

Own checks
----------

::

    scan_chains: 7933 scan flops, 7933 on chains
    SCAN PASS
    own-checks: scan-check passed in 7 s
    build/flow/synth/spe.v: XCHECK unwritten WINDOW word 511 reads xxxxxxxx
    build/flow/synth/spe.v: XCHECK 64 trace words, 277 write and 4 read responses, 3386 clk cycles checked
    build/flow/synth/spe.v: XCHECK PASS
    build/flow/7_eco.v: XCHECK unwritten WINDOW word 511 reads xxxxxxxx
    build/flow/7_eco.v: XCHECK 64 trace words, 277 write and 4 read responses, 3386 clk cycles checked
    build/flow/7_eco.v: XCHECK PASS
    own-checks: x-check passed in 2 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 67 s
    own-checks: kit-check passed in 1 s
    utilization: 46.96% of the core, target 45% at RTL freeze, bound 48%; cells fill 14.8% of the rows
    own-checks: utilization-check passed in 12 s
    mutant proof: 11 scheduler                                                         PROVED        18 s
    mutant proof: 11 scheduler, estimate compared in every cycle                       REFUTED        1 s
    mutant proof: 12 structure                                                         HOLDS          2 s
    mutant proof: 12 structure, buffer R given part R+1                                BROKEN         3 s
    mutant proof: 12 structure, held inputs from no register                           BROKEN         3 s
    mutant proof: 12 sample words held while valid                                     PROVED         0 s
    mutant proof: 12 sample words held while valid, a load before the valid            REFUTED        0 s
    mutant proof: 12 overlap buffer 0                                                  PROVED         0 s
    mutant proof: 12 overlap buffer 0, words equal but for bit 31                      REFUTED        0 s
    mutant proof: 12 overlap buffer 1                                                  PROVED         0 s
    mutant proof: 12 overlap buffer 2                                                  PROVED         0 s
    mutant proof: 12 decimator                                                         PROVED       183 s
    mutant proof: 12 decimator, sample words compared before every edge                REFUTED       33 s
    mutant proof: 11 engine                                                            PROVED       425 s
    mutant proof: 11 engine, products not assumed equal                                REFUTED        2 s
    mutant proof: PASS
    own-checks: mutant-proof passed in 748 s
    own-checks: 837 s in all

``make signoff`` ended with exit 0. The scan check found every gate's test enable on ``scan_en`` and
flushed all eight chains; the x-check ran the synthesized and routed netlists, gates included, from
an unknown state through reset with no control output unknown.

Clock tree
----------

The clock script passed at ss, tt and ff over every sink:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, min to max (ns)
     - ``clk`` skew (ns)
     - ``cfg_clk`` insertion, min to max (ns)
     - ``cfg_clk`` skew (ns)
   * - ss
     - 2.838 to 3.171
     - 0.333
     - 2.948 to 3.148
     - 0.200
   * - tt
     - 1.640 to 1.840
     - 0.200
     - 1.693 to 1.810
     - 0.117
   * - ff
     - 1.147 to 1.292
     - 0.145
     - 1.184 to 1.265
     - 0.081

Release 1.2 read 3.207 to 3.689 ns and 0.482 ns for ``clk`` at ss. The sign-off's worst clock pin
at tt is 117.8 ps, at ``u_detector.queue_points[1][26]``, behind a leaf gate.

Delay buffers and repeaters, from the ECO stage's log. Before the balance the leaf groups spread from
2.757 to 3.296 ns at ss (mean late arrival), the latest a leaf gate of the decimator::

    eco: 0 repeaters on long clock nets
    eco: latest group clockgate$_218 at 3.296 ns, below clock_tree_clk_gate_4_quarter_3_copy_4 (clkinv_16), clock_tree_clk_gate_4_centre_copy_6 (clkinv_16), clock_tree_clk_gate_4_feed_2_copy_3 (clkinv_16), clock_tree_clk_gate_4_feed_1_copy_2 (clkinv_16), clock_tree_clk_gate_4_feed_0_copy_2_copy_1 (clkbuf_16), u_decimator.u_clock_gate.u_cell (sdlclkp_4), clock_trunk_clk_4 (clkinv_8), ...
    eco: leaf groups from 2.757 to 3.296 ns at ss, budget 0.30 ns; 25 delay buffers ahead of 19 branches and 4 leaf groups

.. list-table::
   :header-rows: 1

   * - Class
     - Cells delayed
     - Buffers
     - Reason
   * - heads of the free sinks (``clkbuf_4`` and copies, both clocks)
     - 4
     - 5
     - the free domains' branches beside the root, 0.2 to 0.5 ns early
   * - first feed stages of a domain
     - 12
     - 13
     - the domains of the loader, FFT, butterfly, detector, overlap buffers and register file, and
       one free branch, 0.2 to 0.5 ns early
   * - inner branches (two first and one second inverting feed stage of the free domain)
     - 3
     - 3
     - a branch early where its domain is not
   * - leaf groups
     - 4
     - 4
     - single groups early by 0.2 to 0.3 ns after their branches
   * - repeaters
     - 0
     - 0
     - no routed single-load clock net is over 0.215 ns at ss

Release 1.2 had 92 delay buffers and 5 repeaters, behind a latest group that sat behind three
repeaters round the south-east twiddle SRAM. The first feed stage now drives at most 300 um, so no
repeater is needed, and the latest group is now the decimator's, the domain farthest from the root.

Clock gates
-----------

Gates and registers by unit (``scripts/gate_shares.py`` on the routed netlist and the sign-off's
activity). A gate of synthesis is counted once with its copies, and the share of cycles in which the
gates are open is that of their clock (``cfg_clk`` for the register file), from the workload run,
weighted by the registers behind each gate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Unit gate open
     - Gates of synthesis
     - Leaf gates (with copies)
     - Registers behind them
     - Open, weighted
   * - ``u_axi_regs``
     - 6.0%
     - 20
     - 46
     - 157
     - 1.1%
   * - ``u_detector``
     - 16.8%
     - 125
     - 291
     - 1,200
     - 1.8%
   * - ``u_decimator``
     - 53.4%
     - 133
     - 335
     - 1,254
     - 4.2%
   * - ``u_fft`` (its butterfly's gate 73.7% too)
     - 73.7%
     - 21
     - 36
     - 175
     - 9.0%
   * - ``u_buffer0``, ``u_buffer1``, ``u_buffer2``
     - 92.6% each
     - 7 each
     - 14, 19, 16
     - 55 each
     - 15.3%, 3.8%, 1.0%
   * - ``u_scheduler`` (no unit gate)
     - 
     - 22
     - 53
     - 192
     - 7.3%
   * - ``u_loader``
     - 22.3%
     - 0
     - 0
     - 0
     - 
   * - total
     - 
     - 342
     - 810
     - 3,143
     - 

Of the 810 leaf gates, 353 are ``sdlclkp_4``, 337 ``sdlclkp_2`` and 120 ``sdlclkp_1``. They drive 1
to 9 registers, 3.9 on the mean, and 330 of them fewer than 4 (34 one, 97 two, 199 three), because
the registers of one enable are placed by their data. 189 enable registers keep their multiplexers
(specification, section Clock gating).

Power
-----

From the sign-off's instance table (``scripts/power_classes.py build/signoff/full``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, r31 (mW)
     - Release 1.3, r33 (mW)
     - Cells in r33
   * - tree cells and repeaters
     - 13.73
     - 12.99
     - 931
   * - clock gates
     - 0.05
     - 1.07
     - 821
   * - delay buffers
     - 0.20
     - 0.10
     - 25
   * - registers and lockup latches
     - 16.53
     - 12.86
     - 7,936
   * - combinational
     - 13.88
     - 13.54
     - 40,495
   * - SRAMs (34.1 mW of Liberty figures, 50 mW counted)
     - 84.09
     - 84.10
     - 10
   * - total
     - 128.48
     - 124.65
     -

The 119 flip-flops that hold 0 take 0.20 mW (``scripts/constant_flops.py``); the 43 of them that now
sit behind gates take under 0.1 uW.

Worst paths
-----------

``make paths`` on the sign-off's parasitics. The ten worst setup ends of ``clk`` at ss (slack in
ns), none of them a gate's enable::

    u_fft.u_butterfly.u_multiplier3.product_rc[23]$_DFF_P_/D   0.486
    u_decimator.product_outer[0][22]$_DFF_P_/D                 0.502
    u_scheduler.delayed[1][0]$_DFF_P_/D                        0.534
    u_loader.partial_high[0][1][13]$_DFF_P_/D                  0.537
    u_decimator.product_outer[0][21]$_DFF_P_/D                 0.539
    u_loader.partial_high[0][0][23]$_DFF_P_/D                  0.544
    u_loader.partial_high[0][0][24]$_DFF_P_/D                  0.544
    u_loader.partial_low[0][1][13]$_DFF_P_/D                   0.556
    u_scheduler.delayed[1][12]$_DFF_P_/D                       0.561
    u_loader.partial_high[0][0][21]$_DFF_P_/D                  0.574

The worst setup ends of ``cfg_clk`` start at +4.405 ns. Of the 821 gate enables, the worst at ss
has +3.084 ns (``clockgate$_66``, ``clk``) and +22.29 ns on ``cfg_clk``; the worst hold at ff has
+0.404 ns (``clockgate$_67``) and +0.480 ns on ``cfg_clk``. The ten worst hold ends at ff of ``clk``::

    u_buffer2.datapath_enable$_DFF_P_/SCD                      0.130
    u_decimator.input_data[16]$_DFF_P_/D                       0.136
    u_decimator.input_data[28]$_DFF_P_/D                       0.137
    u_decimator.input_data[31]$_DFF_P_/D                       0.140
    u_decimator.input_data[21]$_DFF_P_/D                       0.140
    u_decimator.gap_count[0]$_DFFE_PP_/SCD                     0.141
    u_detector.power_info[11]$_DFF_P_/D                        0.142
    u_scheduler.half_base[6]$_DFFE_PP_/SCD                     0.144
    u_detector.queue_info[6][3]$_DFFE_PP_/D                    0.147
    u_loader.capture_low[1][20]$_DFF_P_/SCD                    0.148

The worst setup path runs inside the butterfly's domain, from ``u_fft.u_butterfly.u3_re[0]`` to
``u_fft.u_butterfly.u_multiplier3.product_rc[23]``, with its launch clock at 3.189 ns (trunk 1.234,
gate 0.354, one delay buffer 0.224, six stages 1.377).

Hand-off
--------

``make handoff`` wrote the views of release 1.3 and passed its three checks (exit 0). The timing
views differ from the routed block by at most 0.006, 0.001 and 0.001 ns at ss, tt and ff (tolerance
0.020 ns). The abstract carries 211 signal pins and the met5 straps (76 VDD, 77 VSS), and names
release 1.3. The whole run, sign-off and hand-off, took 55 minutes.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC; its 407 gates of synthesis
  keep their test enables tied low.
* Mutants 11 and 12 survive the sign-off's own mutant check; they are proved only by the project's
  own proof, which starts from zeros as the command's proof does.
* The sign-off's rtl check rests 1,062 of its compare points on random cycles (README, Open).
* The share of open cycles holds for the workload run only; no run measures the power of a
  workload that keeps the gates open.
