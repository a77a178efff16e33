r31: release 1.2
================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` ran in one go on a clean clone of
commit d14d247, with an empty build folder, on 8 threads. The layout is that of the last row of r29:
the clock tree balanced by structure, the ECO stage with repeaters and the 0.30 ns balance budget,
and the power recovery stage. The sign-off wrote its figures to ``runs/signoff.csv`` (the record
check is therefore not applicable in this run) and gives::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  crossings    3 of 3 items passed, 106 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  placement    4 of 4 items passed, 268 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  corners      12 of 12 items passed, 341 s
    PASS  slack        36 of 36 items passed, 342 s
    PASS  grid         7 of 7 items passed, 357 s
    PASS  exceptions   3 of 3 items passed, 553 s
    PASS  clocks       16 of 16 items passed, 553 s
    PASS  constrained  19 of 19 items passed, 554 s
    PASS  sdc          21 of 21 items passed, 554 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  macros       11 of 11 items passed, 792 s
    PASS  routing      6 of 6 items passed, 862 s
    PASS  gatesim      24 of 24 items passed, 863 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  lvs          11 of 11 items passed, 1063 s
    PASS  drc          3 of 3 items passed, 1840 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 128.48 (at most 127) [open: the pending row]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=1015 bench_complex_multipliers=3 bench_latency_cycles=1384
             synth_cells=40333 die_area_um2=6.1011e+06 core_area_um2=5.9958e+06 cell_area_um2=5.4191e+05
             wire_length_um=2.9537e+06 power_mw=128.48 period_ns=13.333 setup_slack_ns=0.43397
             hold_slack_ns=0.12467 timed_endpoints=32834 exceptions=7 excepted_endpoints=8
             max_delays_ns=13.333 frame_cycles_at_three_multipliers=1015
    SIGNOFF OPEN spe (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the power goal, which stands in ``signoff/pending`` (128.48 mW against
127.0 mW, runs/r29.rst). The clock-pin slew goal (120.5 ps against 130 ps) and the setup goal
(+0.434 ns against +0.30 ns) are met.

An earlier release run, r30 on commit d03c447, built the same layout and gave the same sign-off
verdict, but its own scan shift check failed on all 210 ``cfg_clk`` registers: its clock trace gave
up after 16 cells, and a ``cfg_clk`` register now sits up to 20 cells from its port. Commit d14d247
raises the limit to 64 and changes nothing else that the build reads.

Own checks
----------

::

    own-checks: scan-check passed in 8 s
    own-checks: x-check passed in 3 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 61 s
    own-checks: kit-check passed in 1 s
    utilization: 47.11% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.0% of the rows
    own-checks: utilization-check passed in 16 s
    mutant proof: 11 scheduler                                                         PROVED        17 s
    mutant proof: 11 scheduler, estimate compared in every cycle                       REFUTED        1 s
    mutant proof: 12 structure                                                         HOLDS          3 s
    mutant proof: 12 structure, buffer R given part R+1                                BROKEN         3 s
    mutant proof: 12 structure, held inputs from no register                           BROKEN         2 s
    mutant proof: 12 sample words held while valid                                     PROVED         0 s
    mutant proof: 12 sample words held while valid, a load before the valid            REFUTED        0 s
    mutant proof: 12 overlap buffer 0                                                  PROVED         0 s
    mutant proof: 12 overlap buffer 0, words equal but for bit 31                      REFUTED        0 s
    mutant proof: 12 overlap buffer 1                                                  PROVED         0 s
    mutant proof: 12 overlap buffer 2                                                  PROVED         1 s
    mutant proof: 12 decimator                                                         PROVED       148 s
    mutant proof: 12 decimator, sample words compared before every edge                REFUTED       28 s
    mutant proof: 11 engine                                                            PROVED       446 s
    mutant proof: 11 engine, products not assumed equal                                REFUTED        2 s
    mutant proof: PASS
    own-checks: mutant-proof passed in 729 s
    own-checks: 818 s in all

``make signoff`` ended with exit 0. The own proof decides both survivors as in r28, and all seven
wrong claims are refuted or fail.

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
     - 3.207 to 3.689
     - 0.482
     - 3.352 to 3.597
     - 0.246
   * - tt
     - 1.823 to 2.143
     - 0.320
     - 1.898 to 2.080
     - 0.183
   * - ff
     - 1.265 to 1.513
     - 0.248
     - 1.313 to 1.456
     - 0.143

The stage table of the release layout at ss, on the flow's extracted wires
(``scripts/clock_stages.tcl``), against release 1.1 before its ECO:

.. list-table::
   :header-rows: 1

   * - Stages
     - Nets
     - Load (pF)
     - Slew at the loads (ns)
   * - trunk
     - 12
     - 0.008 to 0.124
     - 0.045 to 0.143
   * - heads, gates and repeaters
     - 20
     - 0.005 to 0.122
     - 0.060 to 0.210
   * - feed 0, 1, 2
     - 125
     - 0.025 to 0.183
     - 0.076 to 0.215
   * - centre and quarter
     - 181
     - 0.004 to 0.172
     - 0.037 to 0.194
   * - leaf
     - 784
     - 0.002 to 0.064
     - 0.047 to 0.189
   * - release 1.1, every clock net
     - 1,026
     - 0.002 to 0.486
     - 0.026 to 0.512

The sign-off's electrical check holds every clock net to the constraints' 0.23 ns at ss and finds
none over. Its worst clock pin at tt is 120.5 ps, at ``u_buffer1.ram_a_wdata[3]``.

Delay buffers and repeaters, from the ECO stage's log. The leaf groups spread from 2.574 to
3.786 ns at ss (mean late arrival) before the balance, so every branch whose groups all lie before
3.486 ns got its delay ahead of the branch:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells delayed
     - Buffers
     - Reason
   * - heads of the free sinks (copies of the ``clkbuf_4``)
     - 5
     - 22
     - the free domain's branches, 0.3 to 0.8 ns early
   * - first feed stages of a domain
     - 17
     - 56
     - whole domains early, most by 0.4 to 0.6 ns
   * - inner branches (one feed, two centre, one quarter stage)
     - 4
     - 4
     - a branch early where its domain is not
   * - leaf groups
     - 10
     - 10
     - single groups early by 0.2 to 0.3 ns after their branches
   * - repeaters (``clkbuf_16``)
     - 5 nets
     - 5
     - single-load clock nets routed round an SRAM, over 0.215 ns at ss (0.217 to 0.262 ns)

The latest group sits behind three repeaters on one branch of the free domain that runs round the
south-east twiddle SRAM, about 0.2 ns later than the next latest, so most domains carry delay
buffers to come within the budget of it. Release 1.1 had 2,322 delay buffers ahead of 689 of its
697 leaf groups.

Power
-----

From the sign-off's instance table (``scripts/power_classes.py build/signoff/full``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, r28 (mW)
     - Release 1.2, r31 (mW)
     - Cells in r31
   * - tree cells
     - 13.70
     - 13.58
     - 1,108
   * - delay buffers
     - 5.06
     - 0.20
     - 92
   * - registers and clock gates
     - 16.62
     - 16.58
     - 7,945
   * - combinational
     - 14.51
     - 14.03
     - 43,684
   * - SRAMs (34.1 mW of Liberty figures, 50 mW counted)
     - 84.10
     - 84.09
     - 10
   * - total
     - 133.99
     - 128.48
     -

Worst paths
-----------

``make paths`` on the sign-off's parasitics. The ten worst setup ends of ``clk`` at ss (slack in
ns)::

    u_loader.partial_low[0][1][23]$_DFF_P_/D             0.434
    u_loader.partial_low[0][1][17]$_DFF_P_/D             0.458
    u_loader.partial_low[0][0][21]$_DFF_P_/D             0.462
    u_loader.partial_low[0][1][13]$_DFF_P_/D             0.480
    u_loader.partial_low[0][1][16]$_DFF_P_/D             0.481
    u_loader.partial_low[1][0][14]$_DFF_P_/D             0.490
    u_loader.partial_low[1][1][17]$_DFF_P_/D             0.495
    u_loader.partial_low[0][0][24]$_DFF_P_/D             0.497
    u_loader.partial_low[0][0][23]$_DFF_P_/D             0.497
    u_loader.partial_low[1][1][23]$_DFF_P_/D             0.520

The ten worst hold ends at ff, of ``clk`` and of ``cfg_clk``::

    u_decimator.product_center[1][5]$_DFF_P_/D           0.137
    u_fft.u_butterfly.twiddle2_s2[18]$_DFF_P_/D          0.141
    u_fft.u_butterfly.twiddle2_s2[29]$_DFF_P_/D          0.141
    u_fft.u_butterfly.direct_re_s4[7]$_DFF_P_/D          0.142
    u_fft.u_butterfly.direct_im_s4[5]$_DFF_P_/SCD        0.144
    u_fft.u_butterfly.direct_re_s4[1]$_DFF_P_/D          0.145
    u_loader.window_b_addr[8]$_DFF_P_/SCD                0.151
    u_fft.u_butterfly.twiddle2_s2[10]$_DFF_P_/D          0.152
    u_loader.capture_high[2][27]$_DFF_P_/SCD             0.153
    u_fft.u_butterfly.direct_im_s3[6]$_DFF_P_/SCD        0.153

    u_axi_regs.write_strobe[2]$_DFFE_PP_/D               0.125
    u_axi_regs.write_data[5]$_DFFE_PP_/D                 0.146
    u_axi_regs.address[11]$_DFFE_PP_/D                   0.148
    u_axi_regs.write_data[16]$_DFFE_PP_/D                0.150
    u_axi_regs.write_data[10]$_DFFE_PP_/D                0.151
    u_axi_regs.address[9]$_DFFE_PP_/D                    0.152
    u_axi_regs.write_data[9]$_DFFE_PP_/D                 0.152
    u_axi_regs.address[10]$_DFFE_PP_/D                   0.153
    u_axi_regs.address[3]$_DFFE_PP_/D                    0.162
    u_axi_regs.address[7]$_DFFE_PP_/D                    0.163

The worst setup ends of ``cfg_clk`` start at +4.455 ns. The worst setup path runs from
``u_loader.third_select[0][0]`` (free domain) to ``u_loader.partial_low[0][1][23]`` (the loader's
gate domain)::

    launch clock at the register   3.599 ns  (trunk 1.217, four delay buffers 0.705 at the free head,
                                              seven stages 1.677)
    capture clock at the register  3.343 ns  (trunk 1.101, gate 0.327, three delay buffers 0.504,
                                              six stages 1.216, plus one buffer at the leaf)
    clock reconvergence pessimism  +0.116 ns
    data arrival                  15.516 ns
    slack                          +0.434 ns

Release 1.1's worst path lost 0.66 ns to its clocks (launch 3.853 ns, capture 3.191 ns); this one
loses 0.26 ns. The worst hold end at ff is the AXI write strobe register, from the port
``axi_wstrb[2]``.

Hand-off
--------

``make handoff`` wrote the views of release 1.2 and passed its three checks (exit 0). The
timing views differ from the routed block by at most 0.007, 0.002 and 0.002 ns at ss, tt and ff
(tolerance 0.020 ns). The abstract carries 211 signal pins and the met5 straps (76 VDD, 77 VSS),
and names release 1.2. The whole run, sign-off and hand-off, took 57 minutes.

Not run or not checked
----------------------

* The power goal is missed, and stands in the pending list.
* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Mutants 11 and 12 survive the sign-off's own mutant check; they are proved only by the project's
  own proof, which starts from zeros as the command's proof does.
* The sign-off's rtl check rests 996 of its compare points on random cycles (README, Open).
