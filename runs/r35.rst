r35: release 1.4
================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in one go on a clean clone of
commit 21024a3, with an empty build folder. ``make signoff`` built the layout of release 1.3 (its DEF
byte for byte that of r33), applied the admission ECO to it and ran the sign-off of ``spe`` (the start)
and ``spe_eco`` (the ECO) side by side on six threads each, with the project's own checks on the ECO's
layout on three, then the clock script and the clock stage report. The command refuses ``--record``
together with ``--release`` ("CI and releases compare figures with the record; write it in a run of
its own"), so the ECO's figures were recorded first, by ``signoff run signoff/spe_eco.toml --record``
on the same layout (commit 816ac4a, committed in 21024a3), and the release run compared them.

The start, ``signoff run signoff/spe.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  crossings    3 of 3 items passed, 208 s
    PASS  antenna      1 of 1 items passed, 246 s
    PASS  placement    4 of 4 items passed, 289 s
    PASS  bench        16 of 16 items passed, 407 s
    PASS  parasitics   3 of 3 items passed, 543 s
    PASS  electrical   19 of 19 items passed, 547 s
    PASS  corners      12 of 12 items passed, 552 s
    PASS  slack        36 of 36 items passed, 553 s
    PASS  equiv        6 of 6 items passed, 557 s
    PASS  coverage     3 of 3 items passed, 655 s
    PASS  grid         7 of 7 items passed, 828 s
    PASS  power        4 of 4 items passed, 879 s
    PASS  exceptions   3 of 3 items passed, 943 s
    PASS  constrained  19 of 19 items passed, 943 s
    PASS  clocks       16 of 16 items passed, 943 s
    PASS  sdc          21 of 21 items passed, 944 s
    PASS  routing      6 of 6 items passed, 1123 s
    PASS  macros       11 of 11 items passed, 1421 s
    PASS  rtl          7 of 7 items passed, 1433 s
    PASS  lvs          11 of 11 items passed, 1531 s
    PASS  ir           2 of 2 items passed, 1658 s
    PASS  gatesim      24 of 24 items passed, 1661 s
    PASS  mutants      2 of 2 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 2322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_frame_cycles=1015 bench_complex_multipliers=3 bench_latency_cycles=1384
             synth_cells=38118 die_area_um2=6.1011e+06 core_area_um2=5.9958e+06 cell_area_um2=5.3316e+05
             wire_length_um=2.9252e+06 power_mw=124.65 period_ns=13.333 setup_slack_ns=0.48627
             hold_slack_ns=0.13045 timed_endpoints=34373 exceptions=7 excepted_endpoints=10
             max_delays_ns=13.333 frame_cycles_at_three_multipliers=1015
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO, ``signoff run signoff/spe_eco.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  crossings    3 of 3 items passed, 178 s
    PASS  frozen       7 of 7 items passed, 289 s
    PASS  bench        16 of 16 items passed, 389 s
    PASS  placement    4 of 4 items passed, 491 s
    PASS  parasitics   3 of 3 items passed, 522 s
    PASS  electrical   19 of 19 items passed, 522 s
    PASS  slack        36 of 36 items passed, 524 s
    PASS  corners      12 of 12 items passed, 524 s
    PASS  antenna      1 of 1 items passed, 592 s
    PASS  power        4 of 4 items passed, 686 s
    PASS  grid         7 of 7 items passed, 756 s
    PASS  exceptions   3 of 3 items passed, 839 s
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  constrained  19 of 19 items passed, 840 s
    PASS  sdc          21 of 21 items passed, 842 s
    PASS  coverage     3 of 3 items passed, 864 s
    PASS  macros       11 of 11 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  rtl          7 of 7 items passed, 1347 s
    PASS  gatesim      24 of 24 items passed, 1915 s
    PASS  routing      6 of 6 items passed, 1970 s
    PASS  mutants      2 of 2 items passed, 2256 s
    PASS  lvs          11 of 11 items passed, 2508 s
    PASS  drc          3 of 3 items passed, 2601 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        20 of 20 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    figures: bench_frame_cycles=1015 bench_complex_multipliers=3 bench_latency_cycles=1384
             bench_backpressure_r0_dropped=0 bench_backpressure_slack_dropped=9
             bench_backpressure_step_r0_dropped=1 bench_fifo_r0_dropped=0 bench_burst_r0_dropped=0
             synth_cells=38448 die_area_um2=6.1011e+06 core_area_um2=5.9958e+06 cell_area_um2=5.4799e+05
             wire_length_um=3.0419e+06 power_mw=125.97 period_ns=13.333 setup_slack_ns=0.41423
             hold_slack_ns=0.13317 timed_endpoints=35171 exceptions=7 excepted_endpoints=10
             max_delays_ns=13.333 frame_cycles_at_three_multipliers=1015
             frame_cycles_as_release_1_3=1015 latency_cycles_as_release_1_3=1384
    SIGNOFF PASS spe_eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing is pending: ``signoff/pending`` is empty. Every goal of ``spe_eco`` is met, among them the
ECO's own: no R0 frame dropped in the steady, FIFO and burst runs, frame time and latency exactly those
of release 1.3, 1,732 cells added (plan at most 1,900), 279 removed (at most 300), none moved or
resized, hold +0.133 ns at ff, insertion 3.18 ns and skew 0.36 ns at ss.

The ECO
-------

``[frozen]`` starts from ``build/flow/7_eco.def`` of release 1.3 and keeps ports, pins, pin order,
outline, placement and the clock tree; its ``except`` list names the 279 swept cells (placement) and
the 199 new flops, 6 new gates and 21 new leaf buffers (clock tree), each with its reason, as
``scripts/eco_patch.py frozen`` writes it from the stage's log. The sign-off reads:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets routed again
   * - 1,732
     - 279
     - 0
     - 0
     - 4,393

The patch (``build/eco/flow/diff/changed.txt``): 7,933 registers in both netlists, 199 new and none
removed, 58 registers whose data cone changed, 1,100 cone cells copied, 5 tie cells (one for each
constant input, bit 8 of the five allowance registers), 6 new clock gates. The stage's own count of the
cells it added, by kind (one more than the sign-off counts)::

    admission: 1733 cells added, 279 removed, 0 resized, 0 moved, 2300 nets routed again
    admission: new cells by kind:
      a2111oi_2 1, a211o_1 1, a211oi_1 10, a21boi_0 1, a21boi_4 1, a21o_1 5, a21o_4 1, a21oi_1 60,
      a21oi_2 5, a21oi_4 1, a221o_1 1, a221oi_1 8, a221oi_4 1, a22o_1 5, a22o_2 22, a22oi_1 44,
      a22oi_2 4, a22oi_4 4, a2bb2o_1 4, a2bb2oi_1 2, a2bb2oi_2 1, a31o_2 1, a31oi_1 4, a31oi_2 1,
      a32oi_1 1, and2_1 29, and2_4 5, and2b_1 2, and2b_4 1, and3_1 13, and3_4 3, and3b_1 3, buf_1 136,
      buf_12 5, buf_2 109, buf_4 49, buf_6 15, buf_8 4, bufbuf_8 1, clkbuf_1 19, clkbuf_16 25,
      clkbuf_2 9, clkbuf_4 6, clkbuf_8 3, clkinv_1 1, clkinv_2 1, clkinv_4 3, clkinv_8 1, conb_1 5,
      diode_2 1, fa_1 61, fa_2 34, inv_1 131, inv_2 62, inv_4 15, inv_8 2, maj3_1 1, nand2_1 115,
      nand2_2 5, nand2_4 4, nand2_8 1, nand2b_1 11, nand3_1 16, nand3_2 1, nand3b_1 2, nand4_1 2,
      nor2_1 74, nor2_2 6, nor2b_1 17, nor2b_2 2, nor3_1 7, nor3_2 1, nor3b_1 1, nor3b_2 1, nor4_1 4,
      nor4_4 1, nor4b_2 1, o2111ai_1 1, o2111ai_2 1, o211ai_1 11, o21a_1 106, o21ai_0 29, o21ai_1 17,
      o21ai_2 5, o21ai_4 1, o21ba_2 1, o21bai_1 8, o221ai_1 47, o221ai_2 2, o22a_1 8, o22ai_1 31,
      o22ai_2 4, o22ai_4 1, o2bb2a_1 3, o2bb2ai_1 3, o31a_1 6, o32a_1 1, o32ai_1 1, or2_1 3, or2_2 2,
      or2_4 1, or2b_2 1, or3_1 1, or4_1 1, sdfxtp_1 184, sdfxtp_2 15, sdlclkp_4 6, xnor2_1 5, xnor2_2
      1, xor2_1 10
    admission: new cells within x 169 to 2405 um and y 1009 to 1651 um

All but the clock cells lie round the scheduler, in the band between the overlap buffer 2 and bank 1
macros and the middle of the die (the red marks of ``doc/layout.png``). The new flops joined the
chains after the nearest flop of their clock, 22 to 26 on each chain, so the chains hold 1,014 to
1,018 flops and keep their crossings and lockup latches.

Backpressure
------------

From the testbench runs of the sign-off (``build/signoff/eco/bench``), R0 at 512 points, R1 and R2 at
64, 50% overlap, ``trace_ready`` low one cycle in four:

.. list-table::
   :header-rows: 1

   * - Run
     - R0 dropped
     - R1 dropped
     - R2 dropped
     - Stalls in offered cycles
   * - steady, one bin per point
     - 0 of 16
     - 9 of 31
     - 0 of 6
     - 3,324 in 13,308
   * - steady, two bins per point
     - 0 of 16
     - 0 of 31
     - 0 of 6
     - 1,751 in 7,031
   * - steady, four bins per point
     - 0 of 16
     - 0 of 31
     - 0 of 6
     - 864 in 3,504
   * - FIFO sink, one, two and four bins per point
     - 0, 0, 0 of 16
     - 1, 0, 0 of 31
     - 0 of 6 each
     - 
   * - bursts of 64 in 256 at phases 0, 32, 160 and 192
     - 0 of 16 each
     - 8, 9, 16 and 16 of 31
     - 0 of 6 each
     - 
   * - heavy, three in four, one bin per point
     - 2 of 11, flagged
     - 6 of 21
     - 0 of 3
     - 17,275 in 23,035
   * - step to one in four after R0 frame 3
     - 1 of 16 (frame 4)
     - 1 of 31
     - 0 of 6
     - 2,669 in 12,653

``FIGURE backpressure_r0_dropped 0`` and ``FIGURE backpressure_slack_dropped 9``. On the RTL of
release 1.3 the steady run at one bin per point drops 5 of 16 R0 frames (r34). The sink that raises
``trace_ready`` only with ``trace_valid`` gives the stream of ``trace_ready`` high word for word.

Worst paths
-----------

``make paths`` on the parasitics of the recording run of the same layout, with ``PATHS_CHANGED`` naming the 257 changed and new
registers. The worst setup ends at ss are the release's own admission stages, whose clock the new
loads moved by a few ps; the worst among the changed registers has +1.01 ns::

    u_scheduler.queued_estimate[0][0][4]$_DFF_P_/D             0.414
    u_scheduler.queued_estimate[0][1][11]$_DFF_P_/D            0.447
    u_scheduler.finish_estimate[0][8]$_DFF_P_/D                0.449
    u_scheduler.delayed[1][0]$_DFF_P_/D                        0.467

    changed and new registers:
    u_scheduler.held_estimate[1][4]$_DFF_P_/D                  1.012
    u_scheduler.candidate_unload[7]$_DFF_P_/D                  1.023
    u_scheduler.held_unload[1][2]$_DFF_P_/D                    1.121

The worst path launches from ``u_scheduler.behind[1][0]`` through nine full adders (0.77 to 0.95 ns
each) into ``queued_estimate``, as in release 1.3 (+0.46 ns there), with its launch clock at 3.275 ns
behind ``clock_tree_clk_free_quarter_3_copy_2`` (15 loads, 0.172 pF). The worst hold ends at ff are
those of release 1.3 (+0.133 ns at ``u_buffer2.datapath_enable``); among the changed registers the
worst is +0.190 ns (``candidate_unload[10]``). The worst gate enables have +2.68 ns at ss and
+0.41 ns at ff, of 827 gates.

Own checks
----------

The IHP netlist of the patched RTL was proved equal to the patched RTL, the synthesized patched RTL
to the patched RTL, and the ECO's final netlist to that synthesis (register by register, ``scan_en``
and ``test_mode`` at 0); the equivalence tool's lines are in ``tools/logs/equiv_chain.txt``. The lines
of the other checks::

    chain 0: 1017 flops, 0 crossings, 0 lockup latches
    chain 1: 1018 flops, 1 crossings, 1 lockup latches
    chain 2: 1015 flops, 1 crossings, 1 lockup latches
    chain 3: 1017 flops, 0 crossings, 0 lockup latches
    chain 4: 1017 flops, 0 crossings, 0 lockup latches
    chain 5: 1017 flops, 0 crossings, 0 lockup latches
    chain 6: 1017 flops, 1 crossings, 1 lockup latches
    chain 7: 1014 flops, 0 crossings, 0 lockup latches
    scan_chains: 8132 scan flops, 8132 on chains
    SCAN PASS
    own-checks: scan-check passed in 14 s
    build/eco/flow/synth/spe.v: XCHECK 64 trace words, 277 write and 4 read responses, 3386 clk cycles checked
    build/eco/flow/synth/spe.v: XCHECK PASS
    build/eco/flow/8_admission.v: XCHECK 64 trace words, 277 write and 4 read responses, 3386 clk cycles checked
    build/eco/flow/8_admission.v: XCHECK PASS
    own-checks: x-check passed in 7 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 151 s
    own-checks: kit-check passed in 1 s
    utilization: 47.21% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.2% of the rows
    utilization: PASS
    own-checks: utilization-check passed in 19 s
    mutant proof: 11 scheduler                                                         PROVED        19 s 
    mutant proof: 11 scheduler, estimate compared in every cycle                       REFUTED        1 s 
    mutant proof: 12 structure                                                         HOLDS          3 s 
    mutant proof: 12 structure, buffer R given part R+1                                BROKEN         2 s 
    mutant proof: 12 structure, held inputs from no register                           BROKEN         2 s 
    mutant proof: 12 sample words held while valid                                     PROVED         0 s 
    mutant proof: 12 sample words held while valid, a load before the valid            REFUTED        0 s 
    mutant proof: 12 overlap buffer 0                                                  PROVED         0 s 
    mutant proof: 12 overlap buffer 0, words equal but for bit 31                      REFUTED        0 s 
    mutant proof: 12 overlap buffer 1                                                  PROVED         0 s 
    mutant proof: 12 overlap buffer 2                                                  PROVED         0 s 
    mutant proof: 12 decimator                                                         PROVED       212 s 
    mutant proof: 12 decimator, sample words compared before every edge                REFUTED       43 s 
    mutant proof: 11 engine                                                            PROVED       561 s 
    mutant proof: 11 engine, products not assumed equal                                REFUTED        2 s 
    mutant proof: PASS
    own-checks: mutant-proof passed in 950 s
    trace compare: workload: 17792 words in 114073 cycles, every word and cycle equal
    trace compare: latency: 18240 words in 105257 cycles, every word and cycle equal
    trace compare: onebin: 46208 words in 169161 cycles, every word and cycle equal
    trace compare: sizes_a: 18880 words in 87591 cycles, every word and cycle equal
    trace compare: sizes_b: 28448 words in 99343 cycles, every word and cycle equal
    trace compare: two_due: trace_ready low in 348 and 348 cycles, not judged (equal streams)
    trace compare: reset_core: trace_ready low in 2604 and 2604 cycles, not judged (equal streams)
    trace compare: reset_cfg: 3072 words in 44985 cycles, every word and cycle equal
    trace compare: backpressure: trace_ready low in 44432 and 44432 cycles, not judged (equal streams)
    trace compare: tables: 2432 words in 43937 cycles, every word and cycle equal
    trace compare: config_change: 11392 words in 58771 cycles, every word and cycle equal
    trace compare: overrun: 5632 words in 27151 cycles, every word and cycle equal
    trace compare: 9 runs without backpressure compared, 0 failed
    own-checks: eco-trace-compare passed in 382 s
    own-checks: eco-equiv passed in 42 s
    own-checks: 1566 s in all
    8 passed, 0 failed

Clock tree
----------

The clock script passed at ss, tt and ff over every sink of the ECO's layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, min to max (ns)
     - ``clk`` skew (ns)
     - ``cfg_clk`` insertion, min to max (ns)
     - ``cfg_clk`` skew (ns)
   * - ss
     - 2.842 to 3.176
     - 0.335
     - 2.952 to 3.159
     - 0.207
   * - tt
     - 1.642 to 1.841
     - 0.198
     - 1.696 to 1.817
     - 0.121
   * - ff
     - 1.146 to 1.293
     - 0.147
     - 1.186 to 1.267
     - 0.081

Release 1.3 (r33) read 2.838 to 3.171 ns and 0.333 ns for ``clk`` at ss, 2.948 to 3.148 ns and 0.200 ns
for ``cfg_clk``. The sign-off's worst clock pin at tt is 124.8 ps (117.8 ps in r33).

The clock stage report (``make clock-loads``) on the sign-off's parasitics at ss, for the three stages
that the tree builder's last check of release 1.3 listed over their bound on estimated wires:

On the layout of release 1.3::

    stage                                          cell       est pF    routed pF bound pF  over pF   slew ns  limit ns
    clock_trunk_clk_1                              clkinv_16  0.179     0.1319    0.170     -         0.150    0.230  
      trunk stage, wire 0.0910 pF, pins 0.0408 pF, clocks clk
      the timer's slew check holds clock_trunk_clk_1_out to 0.750 ns
    clock_tree_clk_free_quarter_3_copy_6_copy_1    clkinv_8   0.090     0.0902    0.090     0.0002    0.173    0.230  
      inverter stage, wire 0.0774 pF, pins 0.0127 pF, clocks clk
      the timer's slew check holds clock_tree_clk_free_quarter_3_copy_6_copy_1_out to 0.750 ns
    clock_tree_clk_free_feed_0_copy_4_copy_1       clkbuf_8   0.056     0.0536    0.060     -         0.162    0.230  
      feed_0 stage, wire 0.0127 pF, pins 0.0408 pF, clocks clk
      the tree check held it to 0.055 pF
      the timer's slew check holds clock_tree_clk_free_feed_0_copy_4_copy_1_out to 0.750 ns

On the ECO's layout::

    stage                                          cell       est pF    routed pF bound pF  over pF   slew ns  limit ns
    clock_trunk_clk_1                              clkinv_16  0.179     0.1319    0.170     -         0.150    0.230  
      trunk stage, wire 0.0910 pF, pins 0.0408 pF, clocks clk
      the timer's slew check holds clock_trunk_clk_1_out to 0.750 ns
    clock_tree_clk_free_quarter_3_copy_6_copy_1    clkinv_8   0.090     0.0898    0.090     -         0.172    0.230  
      inverter stage, wire 0.0771 pF, pins 0.0127 pF, clocks clk
      the timer's slew check holds clock_tree_clk_free_quarter_3_copy_6_copy_1_out to 0.750 ns
    clock_tree_clk_free_feed_0_copy_4_copy_1       clkbuf_8   0.056     0.0536    0.060     -         0.162    0.230  
      feed_0 stage, wire 0.0127 pF, pins 0.0408 pF, clocks clk
      the tree check held it to 0.055 pF
      the timer's slew check holds clock_tree_clk_free_feed_0_copy_4_copy_1_out to 0.750 ns

The trunk and feed stages are within their bounds once routed. The quarter stage is 0.0002 pF inside
its bound on the ECO's layout and 0.0002 pF over it on the layout of release 1.3, which breaks the
sizing rule of the specification (section Clock tree) by 0.2% there; the wires rerouted beside it
account for the difference. Their slews are well inside 0.23 ns. The report also reads every clock net against the clock
path limit of the constraints, which the sign-off's electrical check does not hold clock pins to (it
holds them to the design limit of 0.75 ns):

On the layout of release 1.3::

    clock nets: 1414 read, 7 over their clock path limit, worst 0.249 ns on clock_tree_clk_gate_0_quarter_2_out
      clock_tree_clk_gate_0_quarter_2_out                          0.249 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_2_copy_2_out               0.243 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_3_out                      0.243 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_4_out                      0.241 ns, limit 0.230 ns
      clock_tree_clk_gate_7_feed_1_out                             0.241 ns, limit 0.230 ns
      clock_tree_clk_gate_7_feed_1_copy_1_out                      0.235 ns, limit 0.230 ns
      clock_tree_clk_gate_6_feed_2_out                             0.231 ns, limit 0.230 ns

On the ECO's layout::

    clock nets: 1441 read, 8 over their clock path limit, worst 0.250 ns on clock_tree_clk_gate_0_quarter_2_out
      clock_tree_clk_gate_0_quarter_2_out                          0.250 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_3_out                      0.242 ns, limit 0.230 ns
      clock_tree_clk_gate_7_feed_1_out                             0.241 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_2_copy_2_out               0.241 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_4_out                      0.241 ns, limit 0.230 ns
      clock_tree_clk_gate_7_feed_1_copy_1_out                      0.236 ns, limit 0.230 ns
      clock_tree_clk_gate_6_feed_2_out                             0.235 ns, limit 0.230 ns
      clock_tree_clk_gate_6_feed_1_copy_2_out                      0.231 ns, limit 0.230 ns

Layout attempts of this record
------------------------------

The layout of bd24118 (attempt 8 of r34) was never signed off whole. Its first full run here failed
the ``structure`` check::

    FAIL  structure    6 of 7 items passed, 41 s
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_scheduler.half_allowance[0][8]$_DFF_P_.D

Bit 8 of the five allowance registers is a constant 0 in the patched synthesis, and the patch gave
the five flops a new net without copying the tie cell that drives it; the own equivalence check of
the stage netlist failed on the same net. The patch now gives every constant input a tie cell of its
own, and the stage stops on any loaded net without a single driver (``tools/logs/admission_drivers.txt``
shows that check failing on the old database and passing on release 1.3).

That layout (attempt 9) passed the whole sign-off on a run of its own, but the clock stage report
found ten quarter stages over their bounds, 0.145 pF on a ``clkinv_4`` stage for its 0.045 and 0.48 ns
of slew there, because new leaves were fed from the quarter stage nearest to them over up to 400 um,
on the belief that the sign-off's slew check would judge the result. It does not on clock pins, so the
stage now chooses stages by room:

.. list-table::
   :header-rows: 1

   * - Attempt
     - New clock loads
     - Clock nets over 0.23 ns at ss
     - Setup at ss
   * - 9 (11bc3d1)
     - nearest quarter stage within 400 um, no bound
     - 17, worst 0.482 ns
     - +0.447 ns
   * - 10
     - stage by room on the tree's estimate, leaf at its flops
     - 10, worst 0.248 ns (a loaded stage at 0.242)
     - +0.397 ns
   * - 11
     - leaf beside the nearest pin of its stage
     - 9, worst 0.249 ns (a loaded stage at 0.247)
     - +0.432 ns
   * - 12 (816ac4a, released)
     - room on the release's routed loads, each new load at 2.5 times its estimate, gates first
     - 8, worst 0.250 ns, none a loaded stage
     - +0.414 ns

In attempts 10 and 11 the routed loads of the chosen stages rose by 1.1 to 2.5 times the estimate of
their new loads (``clock_tree_clk_free_quarter_3_copy_1``: 0.122 to 0.231 pF for an estimate of
0.043 pF), so attempt 12 takes that factor against each stage's room.

Mutant 21
---------

The draw of ``spe_eco`` leaves mutant 21 in the new logic: bit 1 of ``burst_sixteenths`` held at 1 in
the candidate's allowance, which adds 32 cycles to the finish of every candidate while that bit is 0
(a longest run of stalls up to 16, or of 49 to 80). It changes a decision only where a 512-point frame
end falls within 32 cycles after the finish, or within 32 cycles after the finish plus one 512-point
load, while the other half cannot be free in time. A scratch copy of the patched RTL with a monitor
that compared each admission check with the mutant's ran the twelve runs and about 3,400 variants of
the level cases: R1 and R2 phases, the gap before R2 frame 1, R2 sizes of 64 to 256 points and one,
two or four bins per point, and ``trace_ready`` high or low in about 20 patterns. The twelve runs reach
no such check (the locked unload_r2 check, which decides with 2 cycles of margin, has the other half
free in time). 86 variants reach one: 80 with the ceiling_r2 settings and bursts of 64 stalls in 96
cycles, where the mutant granted the same R2 frame one cycle later, and 6 with R2 at 256 points and
four bins per point under one stall in ten, where the mutant granted it in the same cycle. In the 80
the R0 latencies that the testbench measures were unchanged. No test was found, so the mutant stays a
listed miss.

The 6 showed a fault of the new logic. Under backpressure the compare stage takes the other half's
free time from ``delayed_allowed``, a register one cycle behind ``delayed``, and at the first check of a
new candidate it still holds D without that candidate's load. In case k272 (R0 512 points at one bin
per point, R1 512 at four, R2 256 at four, one stall in ten) the R2 frame was admitted at its first
check with ``other_in_time`` set, although D (1,061 cycles) lay 29 cycles beyond the R1 frame end
(1,032); every later check of the same candidate read it not in time. No testbench run drops an R0
frame from it, but the specification claimed that the later register only errs long, which is wrong
at a candidate change. It is listed as open; the fix is an RTL change and waits for a new patch.

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The sign-off's own proof of mutants 11 and 12 (undecided as before); the own proof decides both on
  the patched RTL.
* A proof that the patched RTL equals release 1.3 while ``trace_ready`` is high: undecided twice
  (``tools/logs/eco_ready_high.txt``); the trace comparison of the nine runs without backpressure
  stands in.
* The IHP reference netlist has no layout, no scan and no shift-mode SDC.
* Clock net slew at ss: 8 nets over 0.23 ns, 7 of them over in release 1.3 already.
